# Parts of the wire-delay error between the global-route estimate and OpenRCX, per net (openroad)

# Inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(METRICS_DB)]} {
    set database $::env(METRICS_DB)
}
set table $project/flow/platform/rc_table.tcl
if {[info exists ::env(RC_TABLE)]} {
    set table $::env(RC_TABLE)
}
foreach file [list $database $table $::env(RCX_RULES) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        puts "FAIL rc_decompose: no input file $file"
        exit 1
    }
}

source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $database
set ::clock_tree_built 1
if {[info exists ::env(DELAY_CALCULATOR)]} {
    set_delay_calculator $::env(DELAY_CALCULATOR)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set grid_x [[$block getGCellGrid] getGridX]
set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# Routed wire of a net
# Returns the length per layer in um, the via count and the wire segments.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_step [odb::dbWirePathShape]
proc routed_geometry {wire} {
    global wire_paths wire_path wire_step dbu
    set lengths {}
    set vias 0
    set segments {}
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $wire_step]} {
            set shape [$wire_step cget -shape]
            if {[$shape isVia]} {
                incr vias
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set dx [$shape getDX]
            set dy [$shape getDY]
            set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            dict set lengths $layer [expr {$before + abs($dx - $dy) / double($dbu)}]
            # Centre line of the wire, as the guide boxes hold it
            set half [expr {min($dx, $dy) / 2}]
            if {$dx >= $dy} {
                set y [expr {[$shape yMin] + $half}]
                lappend segments [list $layer [expr {[$shape xMin] + $half}] $y [expr {[$shape xMax] - $half}] $y]
            } else {
                set x [expr {[$shape xMin] + $half}]
                lappend segments [list $layer $x [expr {[$shape yMin] + $half}] $x [expr {[$shape yMax] - $half}]]
            }
        }
    }
    return [list $lengths $vias $segments]
}

# Guide geometry of a net, as the estimate rebuilds it from the database
# A box becomes wire from the centre of its first tile to the centre of its last, and a box of
# one tile whose via layer differs becomes a via.
proc guide_geometry {net} {
    global tile dbu
    set lengths {}
    set vias 0
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set span [expr {max([$box dx], [$box dy]) - $tile}]
        if {$span <= 0 && [[$guide getViaLayer] getName] ne $layer} {
            incr vias
        }
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + max($span, 0) / double($dbu)}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $lengths $vias $boxes]
}

# Share of the routed length that runs inside the net's own guides on the same layer
proc guide_coverage {segments boxes} {
    set total 0.0
    set inside 0.0
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        set length [expr {($x1 - $x0) + ($y1 - $y0)}]
        set total [expr {$total + $length}]
        set covered 0.0
        foreach box $boxes {
            lassign $box box_layer left bottom right top
            if {$box_layer ne $layer || $x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} continue
            set covered [expr {$covered + max(0, min($x1, $right) - max($x0, $left)) + max(0, min($y1, $top) - max($y0, $bottom))}]
        }
        set inside [expr {$inside + min($covered, $length)}]
    }
    if {$total <= 0} {
        return 1.0
    }
    return [expr {$inside / $total}]
}

proc layer_total {lengths} {
    set total 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    return $total
}

proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

# Guides against routes on a database that was routed again
# Nets whose wire differs from the reference database were routed again, and their guides
# must still describe their new wire for the estimate to mean anything.
if {[info exists ::env(RC_REFERENCE_DB)]} {
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(RC_REFERENCE_DB)
    set reference_block [[$reference getChip] getBlock]
    set changed {}
    set unchanged_coverage {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        lassign [routed_geometry $wire] lengths vias segments
        lassign [guide_geometry $net] guide_lengths guide_vias boxes
        set coverage [guide_coverage $segments $boxes]
        set before [$reference_block findNet [$net getName]]
        set same 0
        if {$before ne "NULL" && [$before getWire] ne "NULL"} {
            lassign [routed_geometry [$before getWire]] before_lengths before_vias
            set same [expr {$before_vias == $vias && abs([layer_total $before_lengths] - [layer_total $lengths]) < 0.001}]
        }
        if {$same} {
            lappend unchanged_coverage $coverage
        } else {
            lappend changed [list [$net getName] $coverage [layer_total $lengths] [layer_total $guide_lengths] [llength $boxes]]
        }
    }
    set coverages [lsort -real [lmap net $changed {lindex $net 1}]]
    set without [llength [lsearch -all -exact [lmap net $changed {lindex $net 4}] 0]]
    puts [format "INFO rc_guides: %d nets routed again against %s, %d of them without guides" \
        [llength $changed] $::env(RC_REFERENCE_DB) $without]
    if {[llength $coverages] > 0} {
        puts [format "INFO rc_guides: routed again, share of wire inside own guides 10th/50th/90th %.3f / %.3f / %.3f" \
            [percentile $coverages 0.1] [percentile $coverages 0.5] [percentile $coverages 0.9]]
        foreach net [lrange [lsort -real -index 1 $changed] 0 9] {
            puts [format "INFO rc_guides:   %s coverage %.3f, routed %.1f um, guide %.1f um, %d guides" {*}$net]
        }
    }
    set coverages [lsort -real $unchanged_coverage]
    puts [format "INFO rc_guides: unchanged nets, share of wire inside own guides 10th/50th/90th %.3f / %.3f / %.3f" \
        [percentile $coverages 0.1] [percentile $coverages 0.5] [percentile $coverages 0.9]]
    exit 0
}

# Nets over 20 um, as the correlation check selects them
set minimum_length 20.0
set long_nets {}
foreach net [get_nets *] {
    set routed [sta::sta_to_db_net $net]
    if {[$routed getSigType] in {POWER GROUND} || [$routed isSpecial]} continue
    set wire [$routed getWire]
    if {$wire eq "NULL"} continue
    lassign [routed_geometry $wire] lengths vias segments
    if {[layer_total $lengths] <= $minimum_length} continue
    set name [string map {\\ ""} [get_full_name $net]]
    lappend long_nets $net
    lassign [guide_geometry $routed] guide_lengths guide_vias boxes
    dict set geometry $name [dict create routed $lengths routed_vias $vias guide $guide_lengths \
        guide_vias $guide_vias coverage [guide_coverage $segments $boxes] guides [llength $boxes]]
}
if {[llength $long_nets] == 0} {
    puts "FAIL rc_decompose: no routed net over $minimum_length um in $database"
    exit 1
}

# Wire delay per net
source [file join [file dirname [info script]] wire_delays.tcl]

# Load pin capacitance in fF, ports with their set_load
proc load_caps {nets} {
    set caps {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set port [$pin liberty_port]
            set cap [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
            dict set caps [string map {\\ ""} [get_full_name $pin]] $cap
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            dict set caps [string map {\\ ""} [get_full_name $port]] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        }
    }
    return $caps
}

# RC networks of the selected nets from a SPEF file, in fF and kohm
# Coupling goes to ground at full value on both sides, as read_spef takes it by default.
proc read_networks {path selected} {
    set spef [open $path]
    set names {}
    set scale {C 1.0 R 1.0}
    set networks {}
    set net ""
    set section ""
    while {[gets $spef line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0} continue
        set key [lindex $words 0]
        switch -- $key {
            *C_UNIT {
                dict set scale C [expr {[lindex $words 1] * ([string toupper [lindex $words 2]] eq "PF" ? 1000.0 : 1.0)}]
            }
            *R_UNIT {
                dict set scale R [expr {[lindex $words 1] * ([string toupper [lindex $words 2]] eq "OHM" ? 0.001 : 1.0)}]
            }
            *NAME_MAP {
                set section names
            }
            *D_NET {
                set net [string map {\\ ""} [spef_name $names [lindex $words 1]]]
                set section ""
                if {![dict exists $selected $net]} {
                    set net ""
                    continue
                }
                set record [dict create total [expr {[lindex $words 2] * [dict get $scale C]}] \
                    driver "" loads {} caps {} resistors {}]
            }
            *CONN - *CAP - *RES {
                set section $key
            }
            *END {
                if {$net ne ""} {
                    dict set networks $net [own_caps $record]
                }
                set net ""
                set section ""
            }
            default {
                if {$section eq "names"} {
                    dict set names $key [lindex $words 1]
                    continue
                }
                if {$net eq ""} continue
                if {$section eq "*CONN" && $key in {*I *P}} {
                    set node [string map {\\ ""} [spef_node $names [lindex $words 1]]]
                    set driving [expr {$key eq "*I" ? "O" : "I"}]
                    if {[lindex $words 2] eq $driving} {
                        dict set record driver $node
                    } else {
                        dict lappend record loads $node
                    }
                } elseif {$section eq "*CAP"} {
                    set value [expr {[lindex $words end] * [dict get $scale C]}]
                    dict lappend record couplings [concat [lmap word [lrange $words 1 end-1] {
                        string map {\\ ""} [spef_node $names $word]}] $value]
                } elseif {$section eq "*RES"} {
                    dict lappend record resistors [list [string map {\\ ""} [spef_node $names [lindex $words 1]]] \
                        [string map {\\ ""} [spef_node $names [lindex $words 2]]] [expr {[lindex $words 3] * [dict get $scale R]}]]
                }
            }
        }
    }
    close $spef
    return $networks
}

# Capacitance onto the net's own nodes
# A coupling line may name the other net's node first, so the node that is a resistor end or a
# pin of this net takes it.
proc own_caps {record} {
    set own [dict create [dict get $record driver] 1]
    foreach load [dict get $record loads] {
        dict set own $load 1
    }
    foreach resistor [dict get $record resistors] {
        dict set own [lindex $resistor 0] 1
        dict set own [lindex $resistor 1] 1
    }
    set caps {}
    if {[dict exists $record couplings]} {
        foreach entry [dict get $record couplings] {
            set value [lindex $entry end]
            set node [lindex $entry 0]
            if {[llength $entry] == 3 && ![dict exists $own $node]} {
                set node [lindex $entry 1]
            }
            dict set caps $node [expr {[dict exists $caps $node] ? [dict get $caps $node] + $value : $value}]
        }
    }
    dict set record caps $caps
    dict unset record couplings
    return $record
}

proc spef_name {names word} {
    if {[dict exists $names $word]} {
        return [dict get $names $word]
    }
    return $word
}

# Pin nodes become inst/pin, as STA names the pins
proc spef_node {names word} {
    set colon [string last : $word]
    if {$colon < 0} {
        return [spef_name $names $word]
    }
    set head [spef_name $names [string range $word 0 [expr {$colon - 1}]]]
    set tail [string range $word [expr {$colon + 1}] end]
    if {[string is integer -strict $tail]} {
        return $head:$tail
    }
    return $head/$tail
}

# Elmore delay from the driver to its worst load, in ps
# Returns the delay, the part of it from load pin capacitance, the resistance along the path,
# the part of that in pin connections (resistors that end on a pin) and the wire R and C in total.
proc elmore {record pin_caps} {
    set driver [dict get $record driver]
    set neighbours {}
    set total_resistance 0.0
    foreach resistor [dict get $record resistors] {
        lassign $resistor first second value
        dict lappend neighbours $first [list $second $value]
        dict lappend neighbours $second [list $first $value]
        set total_resistance [expr {$total_resistance + $value}]
    }
    set wire_cap 0.0
    dict for {node cap} [dict get $record caps] {
        set wire_cap [expr {$wire_cap + $cap}]
    }
    if {$driver eq "" || ![dict exists $neighbours $driver]} {
        return {}
    }
    set pins [dict get $record loads]
    lappend pins $driver

    # Tree from the driver, breadth first
    set order [list $driver]
    set parent [dict create $driver ""]
    set resistance [dict create $driver 0.0]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set here [lindex $order $index]
        foreach step [dict get $neighbours $here] {
            lassign $step there value
            if {[dict exists $parent $there]} continue
            dict set parent $there $here
            dict set resistance $there $value
            lappend order $there
        }
    }

    # Downstream wire and pin capacitance, leaves first
    foreach node $order {
        dict set down_wire $node [expr {[dict exists $record caps $node] ? [dict get $record caps $node] : 0.0}]
        dict set down_pin $node [expr {[dict exists $pin_caps $node] && $node ne $driver ? [dict get $pin_caps $node] : 0.0}]
    }
    foreach node [lreverse $order] {
        set up [dict get $parent $node]
        if {$up eq ""} continue
        dict set down_wire $up [expr {[dict get $down_wire $up] + [dict get $down_wire $node]}]
        dict set down_pin $up [expr {[dict get $down_pin $up] + [dict get $down_pin $node]}]
    }

    # Delay, pin part, path and pin-connection resistance
    set delay_wire [dict create $driver 0.0]
    set delay_pin [dict create $driver 0.0]
    set path [dict create $driver 0.0]
    set stub [dict create $driver 0.0]
    foreach node [lrange $order 1 end] {
        set up [dict get $parent $node]
        set value [dict get $resistance $node]
        dict set delay_wire $node [expr {[dict get $delay_wire $up] + $value * [dict get $down_wire $node]}]
        dict set delay_pin $node [expr {[dict get $delay_pin $up] + $value * [dict get $down_pin $node]}]
        dict set path $node [expr {[dict get $path $up] + $value}]
        set ends_on_pin [expr {$node in $pins || $up in $pins}]
        dict set stub $node [expr {[dict get $stub $up] + ($ends_on_pin ? $value : 0.0)}]
    }
    set worst ""
    foreach load [dict get $record loads] {
        if {![dict exists $path $load]} continue
        set delay [expr {[dict get $delay_wire $load] + [dict get $delay_pin $load]}]
        if {$worst eq "" || $delay > [lindex $worst 0]} {
            set worst [list $delay [dict get $delay_pin $load] [dict get $path $load] [dict get $stub $load]]
        }
    }
    if {$worst eq ""} {
        return {}
    }
    return [concat $worst [list $total_resistance $wire_cap]]
}

# Extracted
# Same order as the correlation check: parasitics ahead of the constraints and again after them.
set spef [file tempfile spef_path rc_decompose.spef]
close $spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_path
read_spef $spef_path
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_path
set extracted_delays [wire_delays $long_nets]
set pin_caps [load_caps $long_nets]
set extracted [read_networks $spef_path $geometry]
file delete $spef_path

# Global-route estimate with the table
source $table
set spef_path $spef_path.estimated
estimate_parasitics -global_routing -spef_file $spef_path
set estimated_delays [wire_delays $long_nets]
set estimated [read_networks $spef_path $geometry]
file delete $spef_path

# Table values per layer, kohm/um and fF/um
# M1 wire of the routed side is weighed with the M2 values, since the table leaves M1 unfitted.
set table_file [open $table]
while {[gets $table_file line] >= 0} {
    if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        dict set unit_r $layer $r
        dict set unit_c $layer $c
    }
}
close $table_file
dict set unit_r M1 [dict get $unit_r M2]
dict set unit_c M1 [dict get $unit_c M2]
proc per_um {lengths values} {
    set weighted 0.0
    set total 0.0
    dict for {layer length} $lengths {
        if {![dict exists $values $layer]} continue
        set weighted [expr {$weighted + $length * [dict get $values $layer]}]
        set total [expr {$total + $length}]
    }
    return [expr {$total > 0 ? $weighted / $total : 0.0}]
}

# Ratios per net, estimate over extraction
set parts {delay elmore path_r effective_c length layer_r layer_c vias wire_c wire_r pin_share measure}
set rows {}
set skipped 0
foreach net $long_nets {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $extracted_delays $name] || ![dict exists $estimated_delays $name]
        || ![dict exists $extracted $name] || ![dict exists $estimated $name]} {
        incr skipped
        continue
    }
    set extracted_elmore [elmore [dict get $extracted $name] $pin_caps]
    set estimated_elmore [elmore [dict get $estimated $name] $pin_caps]
    set extracted_delay [dict get $extracted_delays $name]
    set estimated_delay [dict get $estimated_delays $name]
    if {$extracted_elmore eq "" || $estimated_elmore eq "" || $extracted_delay <= 0 || $estimated_delay <= 0} {
        incr skipped
        continue
    }
    lassign $extracted_elmore x_delay x_pin x_path x_stub x_r x_c
    lassign $estimated_elmore e_delay e_pin e_path e_stub e_r e_c
    set net_geometry [dict get $geometry $name]
    set routed_lengths [dict get $net_geometry routed]
    set guide_lengths [dict get $net_geometry guide]
    set row [dict create name $name \
        delay [expr {$estimated_delay / $extracted_delay}] \
        elmore [expr {$e_delay / $x_delay}] \
        path_r [expr {$e_path / $x_path}] \
        effective_c [expr {($e_delay / $e_path) / ($x_delay / $x_path)}] \
        length [expr {max([layer_total $guide_lengths], 0.01) / [layer_total $routed_lengths]}] \
        layer_r [expr {[per_um $guide_lengths $unit_r] / [per_um $routed_lengths $unit_r]}] \
        layer_c [expr {[per_um $guide_lengths $unit_c] / [per_um $routed_lengths $unit_c]}] \
        vias [expr {max([dict get $net_geometry guide_vias], 1) / double(max([dict get $net_geometry routed_vias], 1))}] \
        wire_c [expr {$e_c / $x_c}] \
        wire_r [expr {$e_r / $x_r}] \
        pin_share [expr {($e_pin / $e_delay) / max($x_pin / $x_delay, 1e-6)}] \
        measure [expr {($estimated_delay / $e_delay) / ($extracted_delay / $x_delay)}] \
        extracted_delay $extracted_delay extracted_pin_share [expr {$x_pin / $x_delay}] \
        estimated_stub_share [expr {$e_stub / $e_path}] extracted_stub_share [expr {$x_stub / $x_path}] \
        extracted_measure [expr {$extracted_delay / $x_delay}] estimated_measure [expr {$estimated_delay / $e_delay}] \
        coverage [dict get $net_geometry coverage] routed_length [layer_total $routed_lengths] \
        guide_length [layer_total $guide_lengths]]
    foreach layer $layers {
        dict set row routed_$layer [expr {[dict exists $routed_lengths $layer] ? [dict get $routed_lengths $layer] : 0.0}]
        dict set row guide_$layer [expr {[dict exists $guide_lengths $layer] ? [dict get $guide_lengths $layer] : 0.0}]
    }
    lappend rows $row
}
if {[llength $rows] < 100} {
    puts "FAIL rc_decompose: only [llength $rows] nets could be compared"
    exit 1
}
puts "INFO rc_decompose: [llength $rows] of [llength $long_nets] nets over $minimum_length um compared, $skipped not, from $database with $table"

# Per-net table
if {[info exists ::env(RC_DECOMPOSE_TABLE)]} {
    set columns [dict keys [lindex $rows 0]]
    set out [open $::env(RC_DECOMPOSE_TABLE) w]
    puts $out [join $columns ,]
    foreach row $rows {
        puts $out [join [dict values $row] ,]
    }
    close $out
}

# Percentiles of each ratio
set outside {}
foreach row $rows {
    if {abs([dict get $row delay] - 1.0) > 0.10} {
        lappend outside $row
    }
}
puts [format "INFO rc_decompose: %.1f%% of the nets have the delay within 10%%" \
    [expr {100.0 * ([llength $rows] - [llength $outside]) / [llength $rows]}]]
set extra {extracted_pin_share estimated_stub_share extracted_stub_share extracted_measure estimated_measure coverage}
puts [format "INFO rc_decompose: %-22s %8s %8s %8s" ratio 10th 50th 90th]
foreach part [concat $parts $extra] {
    set values [lsort -real [lmap row $rows {dict get $row $part}]]
    puts [format "INFO rc_decompose: %-22s %8.3f %8.3f %8.3f" $part \
        [percentile $values 0.1] [percentile $values 0.5] [percentile $values 0.9]]
}

# Length per layer over all compared nets
foreach layer $layers {
    set routed_sum [tcl::mathop::+ 0.0 {*}[lmap row $rows {dict get $row routed_$layer}]]
    set guide_sum [tcl::mathop::+ 0.0 {*}[lmap row $rows {dict get $row guide_$layer}]]
    puts [format "INFO rc_decompose: %s guide %9.0f um, routed %9.0f um" $layer $guide_sum $routed_sum]
}

# Which part explains the delay error
# The Elmore delay is exactly path resistance times effective capacitance, so the variance of
# its log splits between the two. Each part is then also held against the check's own ratio.
proc correlation {xs ys} {
    set count [llength $xs]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set sxy 0.0
    set sxx 0.0
    set syy 0.0
    foreach x $xs y $ys {
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set syy [expr {$syy + ($y - $mean_y) ** 2}]
    }
    return [list [expr {$sxx > 0 && $syy > 0 ? $sxy / sqrt($sxx * $syy) : 0.0}] [expr {$syy > 0 ? $sxy / $syy : 0.0}]]
}
set log_delay [lmap row $rows {expr {log([dict get $row delay])}}]
set log_elmore [lmap row $rows {expr {log([dict get $row elmore])}}]
puts [format "INFO rc_decompose: %-12s %12s %14s %16s" part correlation "share (Elmore)" "explains misses"]
foreach part [lrange $parts 1 end] {
    set log_part [lmap row $rows {expr {log(max([dict get $row $part], 1e-6))}}]
    lassign [correlation $log_part $log_delay] r_delay
    lassign [correlation $log_part $log_elmore] -> share
    set explained 0
    foreach row $outside {
        set miss [expr {[dict get $row delay] - 1.0}]
        set off [expr {[dict get $row $part] - 1.0}]
        if {abs($off) > 0.10 && $off * $miss > 0} {
            incr explained
        }
    }
    puts [format "INFO rc_decompose: %-12s %12.3f %13.1f%% %15.1f%%" $part $r_delay [expr {100.0 * $share}] \
        [expr {100.0 * $explained / max([llength $outside], 1)}]]
}
