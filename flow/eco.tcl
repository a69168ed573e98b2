# Last timing, hold and electrical repairs on the routed database

# Round: clock, repair or check
# A net made in a session that reads a SPEF has no parasitics there (EST-0027), and the resizer
# cannot estimate single nets without dropping the SPEF of all others. So the clock round adds the
# clock buffers and repairs nothing, and the repair rounds time every clock net as extracted. The
# data nets that a repair round adds still have no wire in its own session, so a second repair
# round mends what the first one's extraction shows.
set step $::env(ECO_STEP)
if {$step ni {clock repair check}} {
    error "eco: ECO_STEP must be clock, repair or check, not $step"
}
set stage [expr {$step eq "check" ? "6_final" : "6_eco_input"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# load_design leaves the platform's dont-use list unset, which the stock repair stages set
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics at both corners
# The final report extracts after writing its database, so its SPEF is read here instead of
# extracting again, which would drop the router's patches from the database that we write.
# Read once for each corner, the fast corner takes the fast pin caps, as sign-off's one-corner
# sessions do. The stock final report reads it once for both, which reads FF hold up to 2.7 ps
# lower on some scan-shift pins (run R13).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}

# A round repairs hold up to the flow's margin, not only below zero
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc violations {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    # The fanout count is left out: it crashes OpenSTA when no fanout limit is set
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violations" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
    return [expr {$setup < 0 || $hold * 1e12 < $::hold_margin || $electrical > 0}]
}

# Adds to the dict named by touched_name the nets of every core cell within 0.3 um to the side or
# a row above or below one of the cells in insts, and returns how many it added
proc eco_nets_beside {block insts touched_name} {
    upvar $touched_name touched
    set dbu [$block getDbUnitsPerMicron]
    set side [expr {round(0.3 * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bin [expr {5 * $dbu}]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $side}] [expr {[$box yMax] + $row_height}]]
        lassign $area x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend boxes "$bx,$by" $area
            }
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set near 0
        foreach key [list "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
            "[expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]"] {
            if {![dict exists $boxes $key]} continue
            foreach area [dict get $boxes $key] {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                incr added
            }
        }
    }
    return $added
}

# Nets whose wiring runs on M2 over an M2 shape of one of their own pins across a GCell line.
# The router cuts that wire at the worker edge on the pin, takes the pin into the worker, and stops
# with DRT-1231 when none of the pin's access points lies inside the worker (run R26).
proc eco_wires_across_pins {block nets} {
    set grid [$block getGCellGrid]
    set gx [lsort -integer -unique [$grid getGridX]]
    set gy [lsort -integer -unique [$grid getGridY]]
    set m2 [[[$block getDataBase] getTech] findLayer M2]
    set shapes_of [dict create]
    set risky {}
    set decoder [odb::dbWireDecoder]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # M2 shapes of the net's pins, placed
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            set key "[[$inst getMaster] getName]/[$mterm getName]"
            if {![dict exists $shapes_of $key]} {
                set rects {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $m2} {
                            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
                dict set shapes_of $key $rects
            }
            set rects [dict get $shapes_of $key]
            if {$rects eq {}} continue
            lassign [$inst getOrigin] ox oy
            set orient [$inst getOrient]
            foreach rect $rects {
                lassign $rect x0 y0 x1 y1
                switch $orient {
                    R0 {set r [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]}
                    MX {set r [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]]}
                    MY {set r [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]]}
                    R180 {set r [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]]}
                    default {error "eco: orientation $orient of [$inst getName] is not handled"}
                }
                lappend pins $r
            }
        }
        if {$pins eq {}} continue
        # M2 segments of the wire, from the decoder's opcodes: 0 to 3 start a path (plain, at a
        # junction, a short or a virtual wire), 4 and 5 are points, 6 and 7 vias
        $decoder begin $wire
        set layer ""
        set last {}
        set hit 0
        while {!$hit} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            switch -- $op {
                0 - 1 - 2 - 3 {
                    set layer [$decoder getLayer]
                    set last {}
                    if {$op != 0} {set last [$decoder getPoint]}
                }
                4 - 5 {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {$last ne {} && $layer eq $m2} {
                        lassign $last ax ay
                        lassign $point bx by
                        set sx0 [expr {min($ax, $bx)}]; set sx1 [expr {max($ax, $bx)}]
                        set sy0 [expr {min($ay, $by)}]; set sy1 [expr {max($ay, $by)}]
                        foreach r $pins {
                            lassign $r px0 py0 px1 py1
                            set lx [expr {max($sx0, $px0)}]; set hx [expr {min($sx1, $px1)}]
                            set ly [expr {max($sy0, $py0)}]; set hy [expr {min($sy1, $py1)}]
                            if {$lx > $hx || $ly > $hy} continue
                            set i [lsearch -integer -sorted -bisect $gx $hx]
                            set j [lsearch -integer -sorted -bisect $gy $hy]
                            if {($i >= 0 && [lindex $gx $i] >= $lx) || ($j >= 0 && [lindex $gy $j] >= $ly)} {
                                set hit 1
                                break
                            }
                        }
                    }
                    set last $point
                }
                6 - 7 {
                    set layer [$decoder getLayer]
                }
            }
        }
        if {$hit} {lappend risky $net}
    }
    return $risky
}

report_tns -digits 1
set short [violations]

# Last round's extracted result
if {$step eq "check"} {
    if {$short} {
        error "eco: the extracted result misses the flow's margins"
    }
    puts "eco: the extracted result meets the flow's margins"
    exit
}

# AXI port registers that the tree clocks early
# Port budgets count from the mean arrival over all registers, and each register with a path to
# or from an m_axi port must arrive within 30 ps of it. A register more than 20 ps early at the
# slow corner puts its leaf behind a trim buffer, once, in the clock round. Every port register on
# that leaf moves behind it, because those left on the leaf arrive earlier once it has lost the
# others (up to 10 ps at SS).
source /opt/signoff/sdc.tcl
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set arrivals {}
dict for {pin corners} $latencies {
    dict set arrivals $pin [expr {[dict get $corners slow] * 1e12}]
}
set reference [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set port_registers {}
foreach cell [concat [get_fanin -to [get_ports m_axi_* -filter "direction == output"] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports m_axi_* -filter "direction == input"] -endpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
set port_leaves {}
set early_leaves {}
dict for {pin arrival} $arrivals {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend port_leaves $leaf $pin
    if {$arrival < $reference - 20.0} {
        dict set early_leaves $leaf 1
    }
}
set early [dict filter $port_leaves script {leaf pins} {dict exists $early_leaves $leaf}]
puts [format "eco: mean arrival %.1f ps, %d leaves with early AXI port registers" $reference [dict size $early]]

# Input ports that lost their buffer
source [file join [file dirname [info script]] port_buffers.tcl]
set unbuffered [llength [unbuffered_inputs]]
puts "eco: $unbuffered input ports without a buffer"

if {$step eq "clock"} {
    set change [expr {[dict size $early] > 0 || [sta::worst_slack_cmd max] < 0}]
} else {
    set change [expr {$short || $unbuffered > 0}]
}
if {!$change} {
    puts "eco: nothing to change in the $step round, the routed database is kept"
}

if {$change} {
    # Cells and positions before the round
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    global_route -start_incremental

    # Clock buffers
    # Each trim buffer goes to the centre of its registers so that no branch of the new net is long.
    if {$step eq "clock"} {
        set index 0
        set dbu [$block getDbUnitsPerMicron]
        dict for {net pins} $early {
            set x_sum 0.0
            set y_sum 0.0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
            }
            set count [llength $pins]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net [get_nets -of_objects [lindex $pins 0]] \
                -load_pins $pins -location [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]] \
                -buffer_name eco_axi_trim_$index -net_name eco_axi_trim_$index
            incr index
        }

        # Useful skew
        source [file join [file dirname [info script]] useful_skew.tcl]
        useful_skew eco 5.0
    }

    # Electrical, setup and hold repair
    if {$step eq "repair"} {
        port_buffers eco

        repair_design -verbose

        # Nets that repair_design leaves over their slew limit
        # It skips nets that carry no timed path (a select held by case analysis, for example), so
        # their loads are split here into groups of 24 by position, each behind its own buffer.
        set report [file join $::env(REPORTS_DIR) 6_eco_slew.rpt]
        report_check_types -max_slew -violators > $report
        set slow_nets {}
        set report_file [open $report]
        foreach line [split [read $report_file] "\n"] {
            if {![string match *VIOLATED* $line]} continue
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin eq ""} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set slow_nets [$net getName] [get_nets -of_objects $pin]
            }
        }
        close $report_file
        set group_index 0
        dict for {name net} $slow_nets {
            set loads {}
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend loads [list $x $y $pin]
            }
            if {[llength $loads] <= 24} continue
            set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
            for {set first 0} {$first < [llength $loads]} {incr first 24} {
                set group [lrange $loads $first [expr {$first + 23}]]
                set pins {}
                set x_sum 0.0
                set y_sum 0.0
                foreach load $group {
                    lassign $load x y pin
                    lappend pins $pin
                    set x_sum [expr {$x_sum + $x}]
                    set y_sum [expr {$y_sum + $y}]
                }
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net $net \
                    -load_pins $pins -location [list [expr {$x_sum / [llength $group] / $dbu}] [expr {$y_sum / [llength $group] / $dbu}]] \
                    -buffer_name eco_split_$group_index -net_name eco_split_$group_index
                incr group_index
            }
            puts "eco: $name split into [expr {([llength $loads] + 23) / 24}] groups"
        }
        # No buffer removal: the round keeps the hold cells and port buffers of earlier rounds and
        # stages, and OpenROAD's buffer-removal move crashed (signal 11 in Resizer::stitchTrees)
        # in the second repair round of run R26.
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
        # Hold repair with the smallest delay cell only
        # repair_timing uses one cell for every insertion (HB4, by delay over area) and silently skips
        # a pin where that costs more than its setup slack less the margin. An HB4 costs about 105 ps
        # at SS, more than the AXI read data registers have, so they stayed short of the margin at FF
        # (run R13). The other buffers are barred for this step alone, which leaves HB1.
        set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
        set other_buffers [get_lib_cells */BUF*]
        unset_dont_use $hold_cells
        set_dont_use $other_buffers
        # Sign-off read an input's hold at FF 0.8 ps below the flow's reading of the same extraction
        # (run R22, 9.2 against 10.0 ps), so the repair aims 2 ps above the margin that it checks.
        repair_timing -hold -hold_margin [expr {$hold_margin + 2.0}] -setup_margin 10 -verbose
        set_dont_use $hold_cells
        unset_dont_use $other_buffers
    }

    # Legalize the new and resized cells only
    # Untouched cells are locked so that the router keeps their wiring.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a new, resized or moved cell are rebuilt
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # So are the nets of every cell beside them (0.3 um to the side, a row above or below). In run
    # R25 a flop beside new hold cells kept its SE net's wiring from the base route, and when the
    # router's second iteration ripped that net up near them, it stopped with DRT-1231 (no access
    # point). Routed from scratch with the others, the round routed clean.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        lappend changed $inst
    }
    set beside [eco_nets_beside $block $changed touched]
    puts "eco: $beside nets of cells beside new or moved cells"
    set kept {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            lappend kept $net
        }
    }
    set across [eco_wires_across_pins $block $kept]
    foreach net $across {
        dict set touched [$net getName] $net
    }
    puts "eco: [llength $across] nets whose wiring crosses a GCell line on one of their own M2 pin shapes"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    # No router error is caught: after DRT-1231 a second detailed_route in the same session kept
    # the first one's violations (1,374 in every iteration of a trial on run R26's database).
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    if {[catch {check_placement -verbose} message]} {
        write_db $::env(RESULTS_DIR)/6_eco_failed.odb
        error "eco: placement check failed, database in 6_eco_failed.odb: $message"
    }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
