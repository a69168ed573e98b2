# Floorplan targets on the placed database and the flow settings (run through 'make check-floorplan')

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

proc setting {name} {
    if {![info exists ::env($name)]} {
        result 0 settings "$name is not set"
        return ""
    }
    return $::env($name)
}

set results $::env(RESULTS_DIR)
set stage 3_place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
read_db $results/$stage.odb
set legalized [expr {![string match 3_3_* $stage] && ![string match 3_1_* $stage] && ![string match 3_2_* $stage]}]
puts "INFO database: $stage.odb, legalized $legalized"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Core aspect 3:2
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.5) <= 0.015}] core_aspect [format "width/height %.3f, target 1.500 +/- 0.015" $aspect]

# The frozen outline: die and core as the flow settings give them
set frozen_die {0 0 240475 161765}
set frozen_core {2160 2160 238302 159570}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result [expr {$die_box eq $frozen_die}] outline "die $die_box, frozen $frozen_die (database units)"
result [expr {$core_box eq $frozen_core}] core_outline "core $core_box, frozen $frozen_core (database units)"
result [expr {[setting DIE_AREA] eq "0 0 240.475 161.765" && [setting CORE_AREA] eq "2.16 2.16 238.302 159.57"}] outline_setting \
    "DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"

# Starting utilization: synthesized cells and SRAMs over the core
set utilization_target 53.0
set utilization_tolerance 1.0
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $results/1_synth.odb
set start_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
odb::dbDatabase_destroy $synthesized
set start_utilization [expr {100.0 * $start_area / $core_area}]
result [expr {abs($start_utilization - $utilization_target) <= $utilization_tolerance}] starting_utilization \
    [format "%.2f%% of %.0f um2, target %.1f%% +/- %.1f" $start_utilization $core_area $utilization_target $utilization_tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "INFO placed_utilization: %.2f%% (cells, taps and SRAMs over the core)" [expr {100.0 * $placed_area / $core_area}]]

# SRAM orientation and keep-outs
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 13}] sram_count "[llength $macros] SRAMs, 13 expected"
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] orientation "$name $orient"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result $inside inside_core $name
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $dbu)}]
    set rows_inside {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            lappend rows_inside [$row getName]
        }
    }
    result [expr {[llength $rows_inside] == 0}] keepout_rows "$name: [llength $rows_inside] rows within $halo_x x $halo_y um [lrange $rows_inside 0 2]"
    # Cells are legal only after detailed placement; before it the row keep-out above stands for them
    if {$legalized} {
        set intruders {}
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
                lappend intruders [$other getName]
            }
        }
        result [expr {[llength $intruders] == 0}] keepout "$name: [llength $intruders] cells within $halo_x x $halo_y um [lrange $intruders 0 2]"
    }
}

# Pin channels between facing SRAMs stay open to logic
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result [expr {$soft == 5}] pin_channels "$soft soft blockages over the SRAM pin channels, 5 expected"

# Pin sides and layers
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set west_layers {M4 M6}
set north_layers {M5 M7}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[string match m_axi_* $name] || $name eq "core_clk"} {
        set ok [expr {[$box yMax] == [$die yMax] && $layer in $north_layers}]
        if {[regexp {^m_axi_(ar|aw|b)} $name]} {
            set ok [expr {$ok && $x < $centre}]
        } elseif {[regexp {^m_axi_w} $name]} {
            set ok [expr {$ok && $x > $centre}]
        } elseif {$name eq "core_clk"} {
            set ok [expr {$ok && abs($x - $centre) <= 0.02 * [$die dx]}]
        }
    } else {
        set ok [expr {[$box xMin] == [$die xMin] && $layer in $west_layers}]
    }
    if {!$ok} {
        lappend misplaced "$name ($layer)"
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their edge, section or layer [lrange $misplaced 0 4]"

# Routing layers: signals on M2 to M7, nothing above M7 but the supply mesh
result [expr {[setting MIN_ROUTING_LAYER] eq "M2"}] min_routing_layer "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER]"
result [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] max_routing_layer "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
set high_tracks {}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend high_tracks $layer
    }
}
result [expr {[llength $high_tracks] == 0}] signal_tracks "routing tracks above M7: [llength $high_tracks] $high_tracks"


# Scan chains: at most 16, lengths within 10% of each other, every scan flop on one
# A chain is traced from its scan_in port through buffers and lockup latches to scan_out.
proc chain_step {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[string match DLL* $master] && $pin eq "D"} {
                    return [list latch $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set broken {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    set net [$bterm getNet]
    set length 0
    set ending ""
    for {set step 0} {$net ne "NULL" && $step < 20000} {incr step} {
        set found [chain_step $net]
        if {[llength $found] == 0} {
            set ending "open after $length flops"
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        if {$kind eq "flop"} {
            incr length
        }
        set net [output_net $object]
    }
    regexp {\[(\d+)\]} $name -> index
    if {$ending ne "scan_out\[$index\]"} {
        lappend broken "$name: $ending"
    }
    lappend lengths $length
    incr chained $length
}
set chains [llength $lengths]
result [expr {$chains >= 1 && $chains <= 16}] scan_chain_count "$chains chains, at most 16"
result [expr {[llength $broken] == 0}] scan_chain_ends "[llength $broken] chains not ending on their own scan_out [lrange $broken 0 3]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] scan_chain_balance "lengths $shortest to $longest flops, within 10%"
result [expr {$chained == $scan_flops && $scan_flops > 0}] scan_chain_cover "$chained of $scan_flops scan flops on chains"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
