# Read-back of the hand-off views against the signed-off database (openroad, run by 'make views')

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc require {path} {
    if {![file readable $path]} {
        error "$path is missing"
    }
}

proc read_text {path} {
    require $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc examples {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 2] {; }])"
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Latest arrival at each output by launching clock edge, less the edge time (ps)
proc output_arrivals {} {
    sta::find_timing
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ ([v^])max (\S+) ([v^]) } [$path tag] -> mark clock clock_mark]} {
                    error "$name: path tag [$path tag] not understood"
                }
                set edge [edge_name $clock_mark]
                set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
                set key [list $name $clock output $edge [edge_name $mark]]
                if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $arrival} {
                    dict set arrivals $key $arrival
                }
            }
            $paths finish
        }
    }
    return $arrivals
}

# One-dimensional table, linear between and beyond its points
proc table_value {table load} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x1 x2
    lassign [lrange $values $i $i+1] y1 y2
    return [expr {$y1 + ($load - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}

set check_script [file normalize [info script]]
set part $::env(VIEW_CHECK)
set views $::env(VIEW_DIR)
set results $::env(RESULTS_DIR)
set ps 1e12

# Tolerance of the Liberty views
# The view and the block are the same nominal delays of the same database and agree to well
# under a picosecond. A view written with the derates or at another corner is off by 20 ps
# or more.
set tolerance 1.0

# Tolerance of the stand-alone SDC
# The copy gives each port delay to 0.0001 ps and OpenSTA keeps times in single precision, so
# the copy and the mode SDC agree to a few thousandths of a picosecond. A port delay taken
# against the wrong clock arrival is off by the gap between early and late arrival, at least
# 15 ps on this block.
set port_tolerance 0.1

set code [catch {
    switch -- $part {
        lef {
            set lef_file $views/celery_hsum.lef
            set lef_lines [split [read_text $lef_file] \n]
            read_db $results/6_final.odb
            set block [ord::get_db_block]
            set dbu [$block getDbUnitsPerMicron]
            set die [$block getDieArea]

            # LEF as written, one statement a line
            set macro ""
            set class ""
            set size {}
            set lef_pins {}
            set obstructions {}
            set unparsed {}
            set scope top
            set finished 0
            set number 0
            foreach line $lef_lines {
                incr number
                set line [string trim $line]
                if {$line eq ""} continue
                switch -- $scope {
                    top {
                        if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]} continue
                        if {$line eq "UNITS"} {
                            set scope units
                        } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
                            set scope macro
                        } elseif {$line eq "END LIBRARY"} {
                            set finished 1
                            set scope done
                        } else {
                            lappend unparsed "$number: $line"
                        }
                    }
                    units {
                        if {[regexp {^DATABASE MICRONS \d+ ;$} $line]} continue
                        if {$line eq "END UNITS"} {
                            set scope top
                        } else {
                            lappend unparsed "$number: $line"
                        }
                    }
                    macro {
                        if {[regexp {^CLASS (\S+) ;$} $line -> class]} continue
                        if {[regexp {^FOREIGN (\S+) (\S+) (\S+) ;$} $line -> foreign foreign_x foreign_y]} continue
                        if {[regexp {^ORIGIN (\S+) (\S+) ;$} $line -> origin_x origin_y]} continue
                        if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
                            set size [list $width $height]
                        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
                            dict set lef_pins $pin {direction "" use "" shapes {}}
                            set scope pin
                        } elseif {$line eq "OBS"} {
                            set scope obs
                        } elseif {$line eq "END $macro"} {
                            set scope top
                        } else {
                            lappend unparsed "$number: $line"
                        }
                    }
                    pin {
                        if {[regexp {^DIRECTION (\S+) ;$} $line -> value]} {
                            dict set lef_pins $pin direction $value
                        } elseif {[regexp {^USE (\S+) ;$} $line -> value]} {
                            dict set lef_pins $pin use $value
                        } elseif {[regexp {^SHAPE (\S+) ;$} $line]} {
                            continue
                        } elseif {$line eq "PORT"} {
                            set layer ""
                            set scope port
                        } elseif {$line eq "END $pin"} {
                            set scope macro
                        } else {
                            lappend unparsed "$number: $line"
                        }
                    }
                    port - obs {
                        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
                        if {[regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
                            set rect [list $layer]
                            foreach value [list $x1 $y1 $x2 $y2] {
                                lappend rect [expr {round($value * $dbu)}]
                            }
                            if {$scope eq "port"} {
                                dict with lef_pins $pin {
                                    lappend shapes $rect
                                }
                            } else {
                                lappend obstructions $rect
                            }
                        } elseif {$line eq "END"} {
                            set scope [expr {$scope eq "port" ? "pin" : "macro"}]
                        } else {
                            lappend unparsed "$number: $line"
                        }
                    }
                    done {
                        lappend unparsed "$number: $line"
                    }
                }
            }
            result [expr {$finished && [llength $unparsed] == 0}] lef_syntax \
                "$number lines, [llength $unparsed] not understood[examples $unparsed][expr {$finished ? {} : {, no END LIBRARY}}]"

            # Outline
            set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
            set outline_ok [expr {$macro eq [$block getName] && $class eq "BLOCK" && [llength $size] == 2}]
            if {![info exists foreign] || $foreign ne $macro || $foreign_x != 0 || $foreign_y != 0} {
                set outline_ok 0
            }
            if {$outline_ok} {
                foreach lef_value $size die_value $die_size {
                    set outline_ok [expr {$outline_ok && round($lef_value * $dbu) == round($die_value * $dbu)}]
                }
            }
            if {[info exists origin_x]} {
                set outline_ok [expr {$outline_ok && $origin_x == 0 && $origin_y == 0}]
            }
            result $outline_ok lef_outline "MACRO $macro CLASS $class SIZE [join $size { BY }], die [format {%.3f x %.3f} {*}$die_size] um"

            # Pins against the block terminals
            # LEF coordinates count from the die's lower left corner.
            set database_pins {}
            foreach bterm [$block getBTerms] {
                set shapes {}
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] \
                            [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
                    }
                }
                dict set database_pins [$bterm getName] [list direction [$bterm getIoType] use [$bterm getSigType] shapes $shapes]
            }
            set missing {}
            set extra {}
            set different {}
            dict for {name pin} $database_pins {
                if {![dict exists $lef_pins $name]} {
                    lappend missing $name
                    continue
                }
                set lef_pin [dict get $lef_pins $name]
                foreach key {direction use} {
                    if {[dict get $pin $key] ne [dict get $lef_pin $key]} {
                        lappend different "$name $key [dict get $lef_pin $key], database [dict get $pin $key]"
                    }
                }
                if {[lsort [dict get $pin shapes]] ne [lsort [dict get $lef_pin shapes]]} {
                    lappend different "$name shapes [lrange [dict get $lef_pin shapes] 0 1], database [lrange [dict get $pin shapes] 0 1]"
                }
            }
            foreach name [dict keys $lef_pins] {
                if {![dict exists $database_pins $name]} {
                    lappend extra $name
                }
            }
            result [expr {[llength $missing] + [llength $extra] + [llength $different] == 0}] lef_pins \
                "[dict size $lef_pins] pins for [dict size $database_pins] block terminals, [llength $missing] missing[examples $missing],\
                [llength $extra] extra[examples $extra], [llength $different] differ in direction, use or shapes[examples $different]"

            # Pin plan
            # Sections along each edge as flow/pins.tcl constrains them, in fractions of the edge.
            # AXI and core_clk face the NoC on the north edge, on the vertical pin layers. The
            # streams, ctl_clk, resets and test ports use the west edge, on the horizontal ones.
            # The upper half of the R data takes the section east of core_clk.
            set sections {
                {^m_axi_(ar|aw|b)}                  north 0.02  0.30
                {^m_axi_r}                          north 0.31  0.49
                {^core_clk$}                        north 0.495 0.505
                {^m_axi_w}                          north 0.70  0.98
                {^cmd_}                             west  0.55  0.90
                {^(ctl_clk|core_rst_n|ctl_rst_n)$}  west  0.50  0.54
                {^cand_}                            west  0.15  0.49
                {^(test_mode|scan_)}                west  0.02  0.14
            }
            set edge_layers [dict create north $::env(IO_PLACER_V) west $::env(IO_PLACER_H)]
            set counts {north 0 west 0}
            set off_plan {}
            dict for {name lef_pin} $lef_pins {
                if {[dict get $lef_pin use] in {POWER GROUND}} continue
                set planned ""
                foreach {pattern edge from to} $sections {
                    if {[regexp $pattern $name]} {
                        set planned [list $edge $from $to]
                        break
                    }
                }
                if {[regexp {^m_axi_rdata\[(\d+)\]$} $name -> bit] && $bit >= 128} {
                    set planned {north 0.51 0.69}
                }
                if {$planned eq ""} {
                    lappend off_plan "$name not in the plan"
                    continue
                }
                lassign $planned edge from to
                set shapes [dict get $lef_pin shapes]
                if {[llength $shapes] != 1} {
                    lappend off_plan "$name has [llength $shapes] shapes"
                    continue
                }
                lassign [lindex $shapes 0] layer x1 y1 x2 y2
                set sides {}
                if {$x1 == 0} { lappend sides west }
                if {$y1 == 0} { lappend sides south }
                if {$x2 == [$die dx]} { lappend sides east }
                if {$y2 == [$die dy]} { lappend sides north }
                if {$edge eq "north"} {
                    set position [expr {($x1 + $x2) / 2.0 / [$die dx]}]
                } else {
                    set position [expr {($y1 + $y2) / 2.0 / [$die dy]}]
                }
                set planned_layers [join [dict get $edge_layers $edge] /]
                if {$sides ne $edge} {
                    lappend off_plan "$name on the [join $sides /] edge in $layer, planned on the $edge edge in $planned_layers"
                    continue
                }
                if {$layer ni [dict get $edge_layers $edge] || $position < $from || $position > $to} {
                    lappend off_plan [format "%s in %s at %.3f of the %s edge, planned in %s at %.3f-%.3f" \
                        $name $layer $position $edge $planned_layers $from $to]
                    continue
                }
                dict incr counts $edge
            }
            result [expr {[llength $off_plan] == 0}] lef_pin_plan \
                "[dict get $counts north] north, [dict get $counts west] west, [llength $off_plan] off their edge, layer or section[examples $off_plan]"

            # M8 and M9
            # Only the supply pins may have shapes there. The routed database must hold no signal
            # wire or via on them either, since the abstract's obstructions do not name nets.
            set high_pins {}
            set supply_shapes 0
            dict for {name lef_pin} $lef_pins {
                foreach shape [dict get $lef_pin shapes] {
                    if {[lindex $shape 0] ni {M8 M9}} continue
                    if {[dict get $lef_pin use] in {POWER GROUND} && $name in {VDD VSS}} {
                        incr supply_shapes
                    } else {
                        lappend high_pins $name
                    }
                }
            }
            set decoder [odb::dbWireDecoder]
            set high_nets {}
            set routed 0
            set shape_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA $odb::dbWireDecoder_RECT]
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire eq "NULL"} continue
                incr routed
                $decoder begin $wire
                while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                    if {$opcode in $shape_codes && [[$decoder getLayer] getName] in {V7 M8 V8 M9}} {
                        lappend high_nets [$net getName]
                        break
                    }
                }
            }
            set obstruction_layers [lsort -unique [lmap rect $obstructions {lindex $rect 0}]]
            result [expr {[llength $high_pins] == 0 && [llength $high_nets] == 0 && $supply_shapes > 0}] lef_supply_layers \
                "$supply_shapes VDD/VSS shapes on M8/M9, [llength $high_pins] signal pins there[examples $high_pins],\
                [llength $high_nets] of $routed routed signal nets there[examples $high_nets], obstructions on [join $obstruction_layers { }]"
        }

        SS - TT - FF {
            set corner $part
            set lib_file $views/celery_hsum_$corner.lib
            set lib_lines [split [read_text $lib_file] \n]
            set sdc_text [read_text $::env(SDC_FILE)]

            # Liberty view
            # Group stack, pins with their direction and capacitance, and one row per arc value:
            # {pin clock kind edge transition value} for checks, and a table for clock-to-output.
            set stack {}
            set lib_pins {}
            set arcs {}
            set unparsed {}
            set units {}
            set number 0
            foreach line $lib_lines {
                incr number
                set line [string trim $line]
                if {$line eq ""} continue
                set group [lindex $stack end]
                if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
                    lappend stack $kind
                    switch -- $kind {
                        pin {
                            set pin $name
                            dict set lib_pins $pin {direction "" capacitance "" clock false}
                        }
                        timing {
                            set related ""
                            set timing_type ""
                        }
                        rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
                            if {$group ne "timing"} {
                                lappend unparsed "$number: $line"
                            }
                            set table $kind
                            set index {}
                        }
                        library - cell - bus - type - lu_table_template {}
                        default {
                            lappend unparsed "$number: $line"
                        }
                    }
                } elseif {[regexp {^\}\s*;?$} $line]} {
                    if {[llength $stack] == 0} {
                        lappend unparsed "$number: $line"
                    }
                    set stack [lrange $stack 0 end-1]
                } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*(;?)$} $line -> attribute value semicolon]} {
                    if {$semicolon eq ""} {
                        puts "INFO liberty_$corner: line $number ends without a semicolon: $line"
                    }
                    switch -- $group {
                        library {
                            dict set units $attribute $value
                        }
                        pin {
                            if {$attribute ni {direction capacitance clock}} {
                                lappend unparsed "$number: $line"
                            }
                            dict set lib_pins $pin $attribute $value
                        }
                        timing {
                            switch -- $attribute {
                                related_pin { set related $value }
                                timing_type { set timing_type $value }
                                timing_sense {}
                                default { lappend unparsed "$number: $line" }
                            }
                        }
                        cell - bus - type - lu_table_template {}
                        default {
                            lappend unparsed "$number: $line"
                        }
                    }
                } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
                    set value [string map {\" "" , " "} $value]
                    if {$attribute eq "index_1" && $group ne "lu_table_template"} {
                        set index $value
                    } elseif {$attribute eq "values" && [info exists table] && $group eq $table} {
                        if {[regexp {^(setup|hold)_(rising|falling)$} $timing_type -> check edge]} {
                            if {$table ni {rise_constraint fall_constraint} || [llength $value] != 1} {
                                lappend unparsed "$number: $line"
                            }
                            lappend arcs [list $pin $related $check [expr {$edge eq "rising" ? "rise" : "fall"}] \
                                [lindex [split $table _] 0] $value]
                        } elseif {[regexp {^(rising|falling)_edge$} $timing_type -> edge]} {
                            if {$table in {cell_rise cell_fall}} {
                                if {[llength $index] != [llength $value] || [llength $value] < 2} {
                                    lappend unparsed "$number: $line"
                                }
                                lappend arcs [list $pin $related output [expr {$edge eq "rising" ? "rise" : "fall"}] \
                                    [lindex [split $table _] 1] [list $index $value]]
                            }
                        } elseif {$timing_type ni {min_clock_tree_path max_clock_tree_path}} {
                            lappend unparsed "$number: $line (timing_type $timing_type)"
                        }
                    } elseif {$attribute ni {capacitive_load_unit library_features index_1}} {
                        lappend unparsed "$number: $line"
                    }
                } else {
                    lappend unparsed "$number: $line"
                }
            }
            set problems {}
            if {[llength $unparsed]} {
                lappend problems "[llength $unparsed] lines not understood[examples $unparsed]"
            }
            if {[llength $stack]} {
                lappend problems "[llength $stack] groups left open"
            }
            if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ps"} {
                lappend problems "time unit not 1ps"
            }
            if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} [join $lib_lines \n]]} {
                lappend problems "load unit not 1 fF"
            }
            if {[llength $problems]} {
                error "$lib_file: [join $problems {, }]"
            }

            # Routed database at this corner
            source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
            set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
            foreach library $::env($corner_libs) {
                read_liberty $library
            }
            read_db $results/6_final.odb

            # Constraints as the view was written
            # write_timing_model sets the port delays, port loads and derates of the SDC aside
            # and times every input from an unclocked arrival at 0, so the comparison does the
            # same. They are taken out of the text: OpenSTA can't replace an input delay that
            # has a reference pin, and keeps the load in the reduced parasitics of a port net
            # after set_load changes it.
            set ::clock_tree_built 1
            unset -nocomplain ::env(CELERY_FLOW_SDC)
            regsub -all -line {^\s*set_(driving_cell|load|input_delay|output_delay) .*$} $sdc_text {} sdc_text
            uplevel #0 $sdc_text
            set_propagated_clock [all_clocks]
            unset_timing_derate

            # Parasitics
            # The flow writes one SPEF, at SS. The extraction rules hold one corner, so at TT and
            # FF the routed database is extracted again here with the same rules. OpenSTA sees
            # the extraction only through a SPEF, which is kept just for this session.
            if {$corner eq "SS"} {
                read_spef $results/6_final.spef
                set parasitics "6_final.spef"
            } else {
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $::env(RCX_RULES)
                set spef $::env(LOG_DIR)/check_views_$corner.spef
                write_spef $spef
                read_spef $spef
                file delete $spef
                set parasitics "extract_parasitics with [file tail $::env(RCX_RULES)]"
            }

            # Clock-to-output on the block
            set block_arcs [output_arrivals]

            # Setup and hold at each input
            # Setup is the data delay less the capture clock latency plus the setup time, hold is
            # the capture latency less the data delay plus the hold time, worst over all endpoints.
            sta::set_use_default_arrival_clock 1
            set inputs [all_inputs -no_clocks]
            set_input_delay 0 $inputs
            foreach port $inputs {
                set name [get_full_name $port]
                foreach check {setup hold} delay {max min} {
                    foreach transition {rise fall} {
                        foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                                              -group_path_count 100000 -endpoint_path_count 4] {
                            set clock_edge [$path_end target_clk_edge]
                            if {$clock_edge eq "NULL"} continue
                            set clock [get_name [sta::ClockEdge_clock $clock_edge]]
                            set edge [edge_name [sta::ClockEdge_transition $clock_edge]]
                            set latency [$path_end target_clk_delay]
                            set data [$path_end data_arrival_time]
                            if {$check eq "setup"} {
                                set value [expr {($data - $latency + [$path_end margin]) * $ps}]
                            } else {
                                set value [expr {($latency - $data + [$path_end margin]) * $ps}]
                            }
                            set key [list $name $clock $check $edge $transition]
                            if {![dict exists $block_arcs $key] || [dict get $block_arcs $key] < $value} {
                                dict set block_arcs $key $value
                            }
                        }
                    }
                }
            }

            # Comparison
            # An output table is read as OpenSTA reads it, at the whole load of the net, which
            # without an external load is the capacitance the view gives the port itself.
            set view_arcs {}
            foreach arc $arcs {
                lassign $arc pin clock check edge transition value
                if {$check eq "output"} {
                    set value [table_value $value [dict get $lib_pins $pin capacitance]]
                }
                dict set view_arcs [list $pin $clock $check $edge $transition] $value
            }
            set worst {setup {0 ""} hold {0 ""} output {0 ""}}
            set only_view {}
            set only_block {}
            set over {}
            dict for {key value} $view_arcs {
                if {![dict exists $block_arcs $key]} {
                    lappend only_view $key
                    continue
                }
                set check [lindex $key 2]
                set difference [expr {$value - [dict get $block_arcs $key]}]
                if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                    dict set worst $check [list $difference $key]
                }
                if {abs($difference) > $tolerance} {
                    lappend over [format "%s %+.3f ps" $key $difference]
                }
            }
            dict for {key value} $block_arcs {
                if {![dict exists $view_arcs $key]} {
                    lappend only_block $key
                }
            }
            foreach check {setup hold output} {
                lassign [dict get $worst $check] difference key
                puts [format "INFO liberty_%s: %s, largest difference %+.5f ps (view less block) at %s" $corner $check $difference $key]
            }

            set compared [expr {[dict size $view_arcs] - [llength $only_view]}]
            result [expr {[llength $only_view] + [llength $only_block] + [llength $over] == 0 && $compared > 0}] liberty_$corner \
                "$compared setup, hold and clock-to-output values on $parasitics, [llength $over] differ by more than\
                $tolerance ps[examples $over], [llength $only_view] only in the view[examples $only_view],\
                [llength $only_block] only in the block[examples $only_block]"
        }

        func - shift {
            set mode $part
            set corner $::env(VIEW_CORNER)
            set netlist $views/celery_hsum.v
            set sdc_file $views/celery_hsum.$mode.$corner.sdc
            set source_sdc [file dirname $::env(SDC_FILE)]/celery_hsum.$mode.sdc
            set name ${mode}_$corner
            require $netlist
            set sdc_text [read_text $sdc_file]

            # Demonstration on a broken copy
            # With VIEW_ALTER set to a port, its -max delay in a temporary copy is raised by 0.5 ps,
            # and only the port comparison runs. It must fail.
            if {[info exists ::env(VIEW_ALTER)]} {
                set port $::env(VIEW_ALTER)
                set pattern "^(set_(?:input|output)_delay) (\\S+) (.* -max \\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\])$"
                if {![regexp -line $pattern $sdc_text line command budget rest]} {
                    error "no -max delay on $port in [file tail $sdc_file]"
                }
                set sdc_text [string map [list $line [format "%s %.4f %s" $command [expr {$budget + 0.5}] $rest]] $sdc_text]
                set sdc_file $::env(LOG_DIR)/check_views_${name}_altered.sdc
                set channel [open $sdc_file w]
                puts -nonewline $channel $sdc_text
                close $channel
                set name ${name}_altered
                puts "INFO $name: -max delay of $port raised by 0.5 ps in [file tail $sdc_file]"
            }

            # Nothing of the sign-off tool or the flow in the copy
            set forbidden [regexp -all -line -inline {^.*(?:\msource\M|env\(|clock_tree_built).*$} $sdc_text]
            set first_line [lindex [split $sdc_text \n] 0]
            set expected "# Generated by flow/views.tcl from constraints/celery_hsum.$mode.sdc on * corner $corner"
            result [expr {[llength $forbidden] == 0 && [string match $expected $first_line]}] netlist_${name}_standalone \
                "[file tail $sdc_file], [llength $forbidden] lines with source, env( or clock_tree_built[examples $forbidden],\
                first line [expr {[string match $expected $first_line] ? {names} : {does not name}}] the mode SDC and corner $corner"

            if {![info exists ::env(VIEW_ALTER)]} {
                # Netlist with the corner's cells and the SRAMs
                source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
                set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
                foreach library $::env($corner_libs) {
                    read_liberty $library
                }
                read_lef $::env(TECH_LEF)
                read_lef $::env(SC_LEF)
                foreach lef $::env(ADDITIONAL_LEFS) {
                    read_lef $lef
                }
                read_verilog $netlist
                link_design celery_hsum
                set no_timing {}
                foreach instance [get_cells -hierarchical *] {
                    if {[get_property $instance is_hierarchical]} continue
                    if {[$instance liberty_cell] eq "NULL"} {
                        lappend no_timing [get_full_name $instance]
                    }
                }
                result [expr {[llength $no_timing] == 0}] netlist_${name}_link \
                    "[llength [get_cells -hierarchical *]] instances, [llength $no_timing] without a Liberty cell[examples $no_timing]"

                # Stand-alone copy alone, every query must match
                set unmatched {}
                foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
                    rename ::$command ::views_$command
                    proc ::$command {args} [string map [list COMMAND $command] {
                        set found [views_COMMAND {*}$args]
                        if {[llength $found] == 0} {
                            lappend ::unmatched "COMMAND $args"
                        }
                        return $found
                    }]
                }
                source $sdc_file
                foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
                    rename ::$command {}
                    rename ::views_$command ::$command
                }
                set ideal [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [continue] : [get_name $clock]}}]
                result [expr {[llength $unmatched] == 0 && [llength $ideal] == 0}] netlist_${name}_constraints \
                    "[file tail $sdc_file], [llength $unmatched] queries match nothing[examples $unmatched],\
                    [llength $ideal] clocks not propagated[examples $ideal]"

                # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every
                # gated register unclocked in shift mode. Holding SE at 0 on the gates times the same
                # clock, as the CI checks do.
                if {$mode eq "shift"} {
                    suppress_message STA 1521
                    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
                    set_case_analysis 0 [get_pins -of_objects $gates -filter "direction == input && name == SE"]
                    puts "INFO netlist_$name: SE held at 0 on [llength $gates] clock gates"
                }

                # Unconstrained endpoints
                sta::redirect_string_begin
                set clean [check_setup -verbose -unconstrained_endpoints]
                set report [sta::redirect_string_end]
                set unconstrained 0
                foreach line [split $report \n] {
                    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
                        incr unconstrained $count
                    }
                }
                set warnings [regexp -all -line {^Warning} $report]
                result [expr {$clean && $unconstrained == 0 && $warnings == 0}] netlist_${name}_endpoints \
                    "[file tail $sdc_file], $unconstrained unconstrained endpoints, $warnings warnings from check_setup"
                if {$unconstrained || $warnings} {
                    puts [join [lrange [split $report \n] 0 20] \n]
                }
            }

            # Port timing of the copy against the mode SDC
            # Each is read in a session of its own on the ECO database with the SPEF at this corner,
            # the mode SDC with the sign-off procedures as sign-off reads it.
            set figures {}
            foreach {sdc procedures} [list $sdc_file 0 $source_sdc 1] {
                set stem check_views_${name}_[expr {$procedures ? "procedures" : "copy"}]
                set ::env(VIEW_CHECK) port_figures
                set ::env(VIEW_SDC) $sdc
                set ::env(VIEW_PROCEDURES) $procedures
                set ::env(VIEW_FIGURES) $::env(LOG_DIR)/$stem.tcl
                file delete $::env(VIEW_FIGURES)
                set session [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $check_script >& $::env(LOG_DIR)/$stem.log} message]
                set ::env(VIEW_CHECK) $part
                if {$session || ![file readable $::env(VIEW_FIGURES)]} {
                    error "port timing session with [file tail $sdc] failed, see $stem.log: $message"
                }
                lappend figures [read_text $::env(VIEW_FIGURES)]
            }
            lassign $figures copy reference
            dict for {clock pin} [dict get $reference references] {
                puts "INFO ports_$name: at_mean_arrival chose $pin for $clock"
            }

            # Every port value and the block's worst slacks
            set over {}
            set missing {}
            set worst {0 ""}
            set compared 0
            dict for {key value} [dict get $reference values] {
                if {![dict exists $copy values $key]} {
                    lappend missing $key
                    continue
                }
                set other [dict get $copy values $key]
                incr compared
                if {$value eq $other} continue
                if {[catch {expr {abs($other - $value)}}]} {
                    lappend over "$key $other, mode SDC $value"
                    continue
                }
                set difference [expr {$other - $value}]
                if {abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference $key]
                }
                if {abs($difference) > $port_tolerance} {
                    lappend over [format "%s %+.4f ps" $key $difference]
                }
            }
            set extra [llength [lmap key [dict keys [dict get $copy values]] {
                expr {[dict exists $reference values $key] ? [continue] : $key}
            }]]
            set ports [llength [lsort -unique [lmap key [dict keys [dict get $reference values]] {expr {[lindex $key 0] eq "block" ? [continue] : [lindex $key 0]}}]]]
            set before $failures
            puts [format "INFO ports_%s: largest difference %+.5f ps (copy less mode SDC) at %s" $name {*}$worst]
            result [expr {[llength $over] + [llength $missing] + $extra == 0 && $compared > 0}] ports_$name \
                "$compared arrivals and slacks at $ports ports and the worst setup and hold slack, [file tail $sdc_file]\
                against [file tail $source_sdc] with the sign-off procedures at $corner, [llength $over] differ by more than\
                $port_tolerance ps[examples $over], [llength $missing] missing in the copy[examples $missing], $extra extra"

            if {[info exists ::env(VIEW_ALTER)]} {
                set failed [expr {$failures - $before}]
                set failures $before
                result [expr {$failed > 0}] altered_copy_${mode}_$corner \
                    "the comparison [expr {$failed ? {fails} : {passes}}] on a copy with the -max delay of $::env(VIEW_ALTER) raised by 0.5 ps"
            }
        }

        port_figures {
            set corner $::env(VIEW_CORNER)
            source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
            set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
            foreach library $::env($corner_libs) {
                read_liberty $library
            }
            read_db $results/6_final.odb
            read_spef $results/6_final.spef

            # Constraints, then the SPEF again
            # The port loads of the SDC reach the reduced parasitics only when the SPEF is read again.
            if {$::env(VIEW_PROCEDURES)} {
                set ::clock_tree_built 1
                unset -nocomplain ::env(CELERY_FLOW_SDC)
            }
            source $::env(VIEW_SDC)
            read_spef $results/6_final.spef

            # Block's worst slacks first, which also builds the timing graph
            set values {}
            foreach side {max min} check {setup hold} {
                dict set values [list block worst_${check}_slack] [format %.6f [expr {[sta::worst_slack_cmd $side] * $ps}]]
            }

            # Supply ports have no timing vertex
            set block [ord::get_db_block]
            foreach port [concat [all_inputs] [all_outputs]] {
                if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} continue
                set pin [sta::get_port_pin $port]
                foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                                  slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                    dict set values [list [get_full_name $port] $property] [get_property $pin $property]
                }
            }
            set references {}
            if {[array exists ::clock_arrival::chosen]} {
                foreach key [array names ::clock_arrival::chosen] {
                    lassign [split $key ,] clock pin
                    dict set references $clock $pin
                }
            }
            set channel [open $::env(VIEW_FIGURES) w]
            puts $channel [list values $values references $references]
            close $channel
            puts "port_figures: [dict size $values] values from [file tail $::env(VIEW_SDC)] at $corner"
        }

        default {
            error "VIEW_CHECK must be lef, SS, TT, FF, func, shift or port_figures, not $part"
        }
    }
} message]
if {$code} {
    result 0 "check_views $part" "stopped: $message"
}

if {$failures} {
    exit 1
}
exit 0
