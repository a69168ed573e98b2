# Scan chain stitching by location, after global placement
#
# As a POST_GLOBAL_PLACE_TCL hook it works on the open database. Standalone, it reads
# SCAN_STITCH_INPUT and writes SCAN_STITCH_OUTPUT:
#   SCAN_STITCH_INPUT=in.odb SCAN_STITCH_OUTPUT=out.odb SCAN_STITCH_REPORT=chains.rpt \
#     openroad -exit -no_init flow/scan_stitch.tcl

if {[info exists ::env(SCAN_STITCH_INPUT)]} {
    read_db $::env(SCAN_STITCH_INPUT)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_STITCH_REPORT)]} {
    set report_path $::env(SCAN_STITCH_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
    set report_path $::env(REPORTS_DIR)/3_scan_chains.rpt
} else {
    error "scan_stitch: set SCAN_STITCH_REPORT"
}

# Procedures

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows an input pin back through buffers and clock gates to its input port
proc scan_root_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] comes from $master [$inst getName]"
        }
    }
    return ""
}

# Second stage of a synchronizer: the flop whose D is the first stage's output, directly or
# through one buffer or inverter
proc scan_sync_partner {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} {
                continue
            }
            foreach load [$next getITerms] {
                set target [$load getInst]
                if {[regexp {^SDF} [[$target getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    return $target
                }
            }
        }
    }
    return ""
}

# Orders items {inst x y} along lanes in x that alternate in direction, from south to north.
# An even lane count brings the order back to the west side where it started.
proc scan_serpentine {items} {
    if {[llength $items] == 0} {
        return {}
    }
    set sorted [lsort -real -index 2 $items]
    set extent [expr {[lindex $sorted end 2] - [lindex $sorted 0 2]}]
    set lanes [expr {max(2, 2 * int(round($extent / 5.0)))}]
    set count [llength $sorted]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * $count / $lanes}]
        set last [expr {($lane + 1) * $count / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real $direction -index 1 [lrange $sorted $first $last]] {
            lappend order $item
        }
    }
    return $order
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legal site for a new cell near a point: on a row, inside it, and clear of every placed cell
proc scan_place_near {block inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    for {set radius 10000} {$radius <= 80000} {set radius [expr {$radius * 2}]} {
        set blockers {}
        foreach other [$block getInsts] {
            if {$other eq $inst || ![$other isPlaced]} {
                continue
            }
            set box [$other getBBox]
            if {[$box xMax] > $x - $radius - $width && [$box xMin] < $x + $radius + $width &&
                [$box yMax] > $y - $radius - $height && [$box yMin] < $y + $radius + $height} {
                lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set candidates {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {abs([$box yMin] - $y) > $radius} {
                continue
            }
            set pitch [[$row getSite] getWidth]
            set step [expr {round(double($x - $width / 2 - [$box xMin]) / $pitch)}]
            set span [expr {$radius / $pitch}]
            for {set offset -$span} {$offset <= $span} {incr offset} {
                set left [expr {[$box xMin] + ($step + $offset) * $pitch}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y)}]
                lappend candidates [list $distance $left [$box yMin] [$row getOrient]]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance left bottom orient
            set clear 1
            foreach blocker $blockers {
                lassign $blocker x0 y0 x1 y1
                if {$x0 < $left + $width && $x1 > $left && $y0 < $bottom + $height && $y1 > $bottom} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setOrient $orient
                $inst setLocation $left $bottom
                $inst setPlacementStatus PLACED
                return
            }
        }
    }
    error "scan_stitch: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF} $master]} {
        continue
    }
    if {![regexp {^SDFH} $master]} {
        error "scan_stitch: [$inst getName] ($master) is not a rising-edge scan flop"
    }
    if {[scan_root_port [$inst findITerm SE]] ne "scan_en"} {
        error "scan_stitch: SE of [$inst getName] is not on scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: SI of [$inst getName] is connected already"
    }
    set domain [scan_root_port [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    lassign [scan_location $inst] x y
    dict set flop_domain $inst $domain
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flop_count [llength $flops]

set domains [lsort -unique [dict values $flop_domain]]
if {[llength $domains] > 2 || [lsearch -exact $domains core_clk] < 0} {
    error "scan_stitch: unexpected scan clock domains: $domains"
}
set core_flops {}
set ctl_flops {}
foreach item $flops {
    if {[dict get $flop_domain [lindex $item 0]] eq "core_clk"} {
        lappend core_flops $item
    } else {
        lappend ctl_flops $item
    }
}

# Chains, ordered by their scan_in pins from south to north
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set box [$bterm getBBox]
        lappend chain_ports [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
    error "scan_stitch: no scan_in ports"
}
set chains_by_pin {}
foreach port [lsort -integer -index 1 [lsort -integer -index 0 $chain_ports]] {
    lappend chains_by_pin [lindex $port 0]
}

# Lengths differ by one flop at most
set lengths {}
for {set slot 0} {$slot < $chain_count} {incr slot} {
    lappend lengths [expr {$flop_count / $chain_count + ($slot < $flop_count % $chain_count ? 1 : 0)}]
}

# The ctl_clk flops open the chain whose stripe holds the last of them, and spill into the
# stripes to the north if they fill it, so one lockup latch joins them to core_clk.
set core_sorted [lsort -real -index 2 $core_flops]
set ctl_order [scan_serpentine $ctl_flops]
set ctl_slots {}
if {[llength $ctl_order]} {
    set junction [lindex $ctl_order end 2]
    set host [expr {$chain_count - 1}]
    set seen 0
    for {set slot 0} {$slot < $chain_count} {incr slot} {
        incr seen [lindex $lengths $slot]
        set top [lindex $core_sorted [expr {min($seen, [llength $core_sorted]) - 1}] 2]
        if {$junction <= $top} {
            set host $slot
            break
        }
    }
    set left [llength $ctl_order]
    for {set slot $host} {$left > 0} {incr slot} {
        if {$slot >= $chain_count} {
            error "scan_stitch: ctl_clk flops do not fit"
        }
        set take [expr {min($left, [lindex $lengths $slot])}]
        dict set ctl_slots $slot $take
        incr left -$take
    }
}

set chains {}
set core_next 0
set ctl_next 0
for {set slot 0} {$slot < $chain_count} {incr slot} {
    set ctl_take [expr {[dict exists $ctl_slots $slot] ? [dict get $ctl_slots $slot] : 0}]
    set core_take [expr {[lindex $lengths $slot] - $ctl_take}]
    set stripe [lrange $core_sorted $core_next [expr {$core_next + $core_take - 1}]]
    incr core_next $core_take
    set order {}
    foreach item [lrange $ctl_order $ctl_next [expr {$ctl_next + $ctl_take - 1}]] {
        lappend order [lindex $item 0]
    }
    incr ctl_next $ctl_take
    foreach item [scan_serpentine $stripe] {
        lappend order [lindex $item 0]
    }
    dict set chains [lindex $chains_by_pin $slot] $order
}

# Synchronizers
# A first stage is followed by its own second stage, so its output reaches no other flop,
# and it never ends a chain or feeds a lockup latch.
set first_stages {}
foreach item $flops {
    set inst [lindex $item 0]
    if {[string match {*_sync*meta*} [$inst getName]]} {
        dict set first_stages $inst [scan_sync_partner $inst]
    }
}
dict for {chain order} $chains {
    dict for {first second} $first_stages {
        set from [expr {$second eq "" ? -1 : [lsearch -exact $order $second]}]
        if {$from < 0 || [lsearch -exact $order $first] < 0} {
            continue
        }
        set order [lreplace $order $from $from]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    }
    for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
        set inst [lindex $order $position]
        set next [lindex $order [expr {$position + 1}]]
        set boundary [expr {$next eq "" || [dict get $flop_domain $next] ne [dict get $flop_domain $inst]}]
        if {$boundary && [dict exists $first_stages $inst]} {
            set order [lreplace $order [expr {$position - 1}] $position $inst [lindex $order [expr {$position - 1}]]]
        }
    }
    dict set chains $chain $order
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_R"
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latches {}
set summary {}
dict for {chain order} $chains {
    set scan_in [$block findNet "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        set scan_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
    }
    set previous_net $scan_in
    set previous ""
    set lockups 0
    set wire 0
    set listing {}
    set position 0
    foreach inst $order {
        incr position
        if {$previous ne "" && [dict get $flop_domain $previous] ne [dict get $flop_domain $inst]} {
            # Low-transparent latch on the launching clock, which holds the bit for half a cycle
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [scan_location $previous] x y
            scan_place_near $block $latch $x $y
            lappend latches [list $latch [dict get $flop_domain $previous] [dict get $flop_domain $inst] $chain]
            lappend listing [format "    lockup %s %s" $name [dict get $flop_domain $previous]]
            set previous_net $latch_net
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous_net
        }
        lassign [scan_location $inst] x y
        if {$previous ne ""} {
            lassign [scan_location $previous] px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        }
        lappend listing [format "    %5d %-8s %8.2f %8.2f %s" $position \
            [dict get $flop_domain $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]]
        set previous $inst
    }

    # Replace the RTL's tie-low at scan_out by the chain's last output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set load $port
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set load [$inst findITerm A]
            set net [$load getNet]
        } elseif {[regexp {^TIELO} $master]} {
            break
        } else {
            error "scan_stitch: scan_out\[$chain\] is driven by $master [$inst getName]"
        }
    }
    if {$load eq $port} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $previous_net
        lassign [scan_location $previous] x y
        scan_place_near $block $buffer $x $y
    } else {
        $load disconnect
        $load connect $previous_net
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        set tie_net [$driver getNet]
        if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
            if {$tie_net ne "NULL"} {
                odb::dbNet_destroy $tie_net
            }
            odb::dbInst_destroy $tie
        }
    }

    set length [llength $order]
    set chain_domains [lsort -unique [lmap inst $order {dict get $flop_domain $inst}]]
    lappend summary [list $chain $length $lockups [join $chain_domains ,] [expr {$wire / double($dbu)}] $listing]
}
global_connect

# Checks
set all_lengths [lmap entry $summary {lindex $entry 1}]
set shortest [tcl::mathfunc::min {*}$all_lengths]
set longest [tcl::mathfunc::max {*}$all_lengths]
if {$longest - $shortest > 0.1 * $longest} {
    error "scan_stitch: chain lengths $shortest to $longest differ by more than 10%"
}
set stitched 0
foreach length $all_lengths {
    incr stitched $length
}
if {$stitched != $flop_count} {
    error "scan_stitch: $stitched of $flop_count flops stitched"
}

# Report
set report [open $report_path w]
puts $report "# Scan chains of [$block getName], generated by flow/scan_stitch.tcl"
puts $report "# A chain shifts from scan_in to scan_out. Every flop inverts (SDFH has QN only),"
puts $report "# lockup latches do not."
puts $report "chains $chain_count flops $flop_count lockups [llength $latches] shortest $shortest longest $longest"
foreach entry [lsort -integer -index 0 $summary] {
    lassign $entry chain length lockups chain_domains wire
    puts $report [format "chain %d length %d inversions %d lockups %d domains %s wire_um %.0f" \
        $chain $length $length $lockups $chain_domains $wire]
}
foreach entry [lsort -integer -index 0 $summary] {
    lassign $entry chain length lockups chain_domains wire listing
    puts $report ""
    puts $report "chain $chain scan_in\[$chain\] -> scan_out\[$chain\]"
    puts $report [join $listing "\n"]
}
close $report

foreach latch $latches {
    lassign $latch inst from to chain
    lassign [$inst getLocation] x y
    puts [format "scan_stitch: lockup %s (%s to %s, chain %d) at %.2f %.2f" [$inst getName] $from $to \
        $chain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "scan_stitch: $flop_count flops in $chain_count chains of $shortest to $longest, [llength $latches] lockup latches, report $report_path"

if {[info exists ::env(SCAN_STITCH_OUTPUT)]} {
    write_db $::env(SCAN_STITCH_OUTPUT)
}
