# Useful skew at capture registers

# A register that misses setup is clocked later, by what it lacks of the target slack, when its own
# outgoing paths have room, behind one or two BUFx4f on its leaf. Sizing alone leaves the power unit's squarer paths short,
# because their capture registers sit on early leaves of the tree (runs R04 and R06).
# Registers named in skip (a dict of cell names) are left alone.
proc useful_skew {prefix target {skip {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        lappend failing [list [get_property $path endpoint] [get_property $path slack]]
    }

    # Registers grouped by leaf, each group delayed for its largest need
    set skew_groups {}
    foreach item $failing {
        lassign $item pin slack
        # An output port has no register to clock later
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} continue
        set inst [$db_pin getInst]
        if {$inst eq "NULL" || [dict exists $skip [get_full_name [get_cells -of_objects $pin]]]} continue
        set clock_pin [$inst findITerm CLK]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || $clock_pin eq "NULL"} continue
        set leaf [$clock_pin getNet]
        if {$leaf eq "NULL" || [$leaf getFirstOutput] eq "NULL"} continue
        if {![string match BUF* [[[[$leaf getFirstOutput] getInst] getMaster] getName]]} continue
        set need [expr {$target - $slack}]
        set room 1e30
        foreach out_path [find_timing_paths -from [get_cells -of_objects $pin] -path_delay max -group_path_count 1 \
            -endpoint_path_count 1] {
            set room [get_property $out_path slack]
        }
        if {$room < $need + 10.0} continue
        set group [expr {[dict exists $skew_groups [$leaf getName]] ? [dict get $skew_groups [$leaf getName]] : {0 {}}}]
        lassign $group group_need pins
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
                lappend pins $cell_pin
            }
        }
        dict set skew_groups [$leaf getName] [list [expr {max($group_need, $need)}] $pins]
    }

    set skew_index 0
    dict for {leaf_name group} $skew_groups {
        lassign $group need pins
        lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
        set net [get_nets -of_objects [lindex $pins 0]]
        foreach stage [expr {$need > 15.0 ? {0 1} : {0}}] {
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net $net -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${prefix}_skew_${skew_index}_$stage -net_name ${prefix}_skew_${skew_index}_$stage
            set net [get_nets -of_objects [lindex $pins 0]]
        }
        puts [format "%s: %d registers on %s clocked later for %.1f ps" $prefix [llength $pins] $leaf_name $need]
        incr skew_index
    }
    return $skew_index
}
