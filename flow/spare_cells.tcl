# Spare-cell groups for metal-only fixes, placed after global placement and before repair

# ORFS sources hooks inside a procedure, so the names that the procedures below share are declared global
global rows group_width site_width dbu

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt $::env(PRIMARY_VT_TAG)

# Group contents, west to east, with the tie net of each cell's inputs
# ASAP7 has no two-input mux cell, so the AO22 with one of the inverters serves as the mux.
# Each half of the group has its own tie cell, which keeps either tie net under 20 loads.
set group_cells {
    DFFHQNx1 flop_0 0
    NAND2x1 nand_0 0
    NOR2x1 nor_0 0
    AND2x2 and_0 0
    OAI21x1 oai21_0 0
    TIELOx1 tie_0 0
    AOI22x1 aoi22_0 0
    INVx2 inv_0 0
    AO22x1 mux_0 0
    XOR2x1 xor_0 1
    OR2x2 or_0 1
    AOI21x1 aoi21_0 1
    OAI22x1 oai22_0 1
    TIELOx1 tie_1 1
    INVx2 inv_1 1
    BUFx4 buf_0 1
    NAND2x1 nand_1 1
    NOR2x1 nor_1 1
    DFFHQNx1 flop_1 1
}

# Control, AXI and harmonic registers get a group within a smaller radius than the lanes
set dense_radius 15.0
set lane_radius 24.0
set dense_units {axi jobs parser commands candidates resets sums strip correlation.control}

set group_width 0
set site_width 0
foreach {cell role tie_index} $group_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "spare_cells: no master ${cell}_ASAP7_75t_$vt"
    }
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Places a group may not take: fixed cells, soft blockages over the pin channels, and the
# stream ports' stretch of the ctl_clk band
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set band_right [expr {[$core xMin] + round($::env(CTL_BAND_WIDTH) * $dbu)}]
set stream_margin [expr {round(2.0 * $dbu)}]
foreach pattern {cmd_* cand_*} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    if {$low eq ""} {
        error "spare_cells: no stream port matches $pattern"
    }
    lappend keepouts [list [$core xMin] [expr {$low - $stream_margin}] $band_right [expr {$high + $stream_margin}]]
    puts [format "spare_cells: %s ports keep groups out of the ctl_clk band from y %.2f to %.2f" $pattern \
        [expr {($low - $stream_margin) / double($dbu)}] [expr {($high + $stream_margin) / double($dbu)}]]
}

# Free stretches of each row, {row bottom middle spans}
set keepouts_by_bottom {}
foreach keepout $keepouts {
    lassign $keepout left bottom right top
    set first [expr {[$core yMin] + (max($bottom, [$core yMin]) - [$core yMin]) / $row_height * $row_height}]
    for {set row_bottom $first} {$row_bottom < $top} {incr row_bottom $row_height} {
        dict lappend keepouts_by_bottom $row_bottom [list $left $right]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    set row_keepouts {}
    if {[dict exists $keepouts_by_bottom [$box yMin]]} {
        set row_keepouts [dict get $keepouts_by_bottom [$box yMin]]
    }
    foreach keepout $row_keepouts {
        lassign $keepout left right
        set cut {}
        foreach span $spans {
            lassign $span low high
            if {$right <= $low || $left >= $high} {
                lappend cut $span
                continue
            }
            if {$left > $low} {
                lappend cut [list $low $left]
            }
            if {$right < $high} {
                lappend cut [list $right $high]
            }
        }
        set spans $cut
    }
    lappend rows [list $row [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2}] $spans]
}

# Nearest free place for a group to a point, as {left bottom row index}
proc find_place {x y {window 20.0}} {
    global rows group_width site_width dbu
    set best {}
    set best_cost 0
    set index 0
    foreach entry $rows {
        lassign $entry row bottom middle spans
        if {abs($middle - $y) <= $window * $dbu} {
            set origin [lindex [$row getOrigin] 0]
            foreach span $spans {
                lassign $span low high
                set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$origin + (($high - $group_width - $origin) / $site_width) * $site_width}]
                if {$last < $low} continue
                set left [expr {$origin + (($x - $group_width / 2 - $origin) / $site_width) * $site_width}]
                set left [expr {min(max($left, $low), $last)}]
                set cost [expr {hypot($left + $group_width / 2 - $x, $middle - $y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $left $bottom $row $index]
                    set best_cost $cost
                }
            }
        }
        incr index
    }
    return $best
}

# Takes a group's stretch out of its row
proc take_place {place} {
    global rows group_width
    lassign $place left bottom row index
    set entry [lindex $rows $index]
    set cut {}
    foreach span [lindex $entry 3] {
        lassign $span low high
        if {$left + $group_width <= $low || $left >= $high} {
            lappend cut $span
            continue
        }
        if {$left > $low} {
            lappend cut [list $low $left]
        }
        if {$left + $group_width < $high} {
            lappend cut [list [expr {$left + $group_width}] $high]
        }
    }
    lset rows $index 3 $cut
}

# Registers and the radius each needs
set register_insts {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    lappend register_insts [list [$inst getName] $inst]
}
set registers {}
foreach entry [lsort -index 0 $register_insts] {
    lassign $entry cell inst
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set unit [lindex [split $cell {./}] 0]
    if {$unit eq "correlation"} {
        set unit [join [lrange [split $cell {./}] 0 1] .]
    }
    regsub {\\?\[.*$} $unit {} unit
    set radius [expr {$unit in $dense_units ? $dense_radius : $lane_radius}]
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {$radius * $dbu}] [expr {$unit in $dense_units}]]
}
if {[llength $registers] < 1000} {
    error "spare_cells: found only [llength $registers] registers"
}

# Farthest-first: each new group goes to the register worst served so far, relative to its radius
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set places [list [find_place $core_x $core_y]]
take_place [lindex $places end]
set reach {}
set unreachable {}
foreach register $registers {
    lappend reach 1e9
}
while {1} {
    lassign [lindex $places end] left bottom
    set center_x [expr {$left + $group_width / 2}]
    set center_y [expr {$bottom + $row_height / 2}]
    set worst -1
    set worst_index -1
    set index 0
    set updated {}
    foreach register $registers ratio $reach {
        lassign $register x y radius
        set ratio [expr {min($ratio, hypot($x - $center_x, $y - $center_y) / $radius)}]
        lappend updated $ratio
        if {$ratio > $worst} {
            set worst $ratio
            set worst_index $index
        }
        incr index
    }
    set reach $updated
    if {$worst <= 1.0} break
    if {[llength $places] >= 200} {
        error "spare_cells: 200 groups leave a register [format %.2f $worst] radii from a group"
    }
    lassign [lindex $registers $worst_index] x y
    set place [find_place $x $y]
    if {$place eq ""} {
        set place [find_place $x $y 60.0]
    }
    if {$place eq ""} {
        error "spare_cells: no free place near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }

    # Where the keep-outs leave no place within the smaller radius (the command FIFO beside the
    # stream ports), a register falls back to the lanes' radius. Global placement also leaves a
    # few registers over an SRAM, where legalization will move them.
    lassign $place left bottom
    set radius [lindex $registers $worst_index 2]
    if {hypot($left + $group_width / 2 - $x, $bottom + $row_height / 2 - $y) > $radius} {
        if {$radius < $lane_radius * $dbu} {
            lset registers $worst_index 2 [expr {$lane_radius * $dbu}]
            lset reach $worst_index [expr {$worst * $radius / ($lane_radius * $dbu)}]
        } else {
            lappend unreachable $worst_index
            lset reach $worst_index 0
        }
        continue
    }
    lappend places $place
    take_place $place
}

# Groups in rows, fixed and tied low
set group_count 0
set spare_area 0
set spare_insts {}
set spare_nets {}
foreach place $places {
    lassign $place left bottom row
    set prefix [format spare_%02d $group_count]
    # The tie nets are named apart from the tie cells, since a Verilog netlist cannot hold a net
    # and an instance of one name
    set ties {}
    foreach net_role {0 1} {
        lappend ties [odb::dbNet_create $block ${prefix}_low_$net_role]
    }
    lappend spare_nets {*}$ties
    set x $left
    foreach {cell role tie_index} $group_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        lappend spare_insts [list $cell $inst]
        set x [expr {$x + [$master getWidth]}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        set tie [lindex $ties $tie_index]
        if {$cell eq "TIELOx1"} {
            [$inst findITerm L] connect $tie
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
    }
    incr group_count
}

# Supplies, then dont_touch
# global_connect skips instances that are already dont_touch (ODB-0383), so the supplies are
# connected first. A flop with dont_touch stops the tree builder, so only the gates, the tie
# cells and the tie nets carry it.
global_connect
foreach entry $spare_insts {
    lassign $entry cell inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spare_cells: [$inst getName] [[$iterm getMTerm] getName] has no supply"
        }
    }
    if {![string match DFF* $cell]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# Report
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set far_dense 0
set far_lane 0
set index -1
foreach register $registers {
    incr index
    if {$index in $unreachable} continue
    lassign $register x y radius dense
    set nearest 1e12
    foreach place $places {
        lassign $place left bottom
        set nearest [expr {min($nearest, hypot($x - $left - $group_width / 2, $y - $bottom - $row_height / 2))}]
    }
    if {$dense} {
        set far_dense [expr {max($far_dense, $nearest)}]
    } else {
        set far_lane [expr {max($far_lane, $nearest)}]
    }
}
set area_um2 [expr {$spare_area / double($dbu * $dbu)}]
puts [format "spare_cells: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" $group_count \
    [expr {[llength $group_cells] / 3}] $area_um2 [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}]]
puts [format "spare_cells: farthest register from a group %.1f um (control, AXI, harmonic) and %.1f um (other)" \
    [expr {$far_dense / $dbu}] [expr {$far_lane / $dbu}]]
foreach index $unreachable {
    lassign [lindex $registers $index] x y
    puts [format "spare_cells: register at (%.2f, %.2f) has no free place within its radius" [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
}
foreach place $places {
    lassign $place left bottom
    puts [format "spare_cells: group at (%.2f, %.2f)" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
}
