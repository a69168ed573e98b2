# AXI port-register clock arrivals by leaf, at SS, with the path to the latest register

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_net [[$block findBTerm core_clk] getNet]

# Same qualification as the flow's tree repair: only clock buffers up to the port
proc ungated_leaf {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Port registers as in the final report
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set port_registers {}
foreach cell [concat [get_fanin -to $axi_outputs -startpoints_only -only_cells] \
    [get_fanout -from $axi_inputs -endpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}

proc arrivals {} {
    global port_registers
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set ports {}
    set leaves {}
    dict for {pin corners} $latencies {
        if {![dict exists $corners slow]} continue
        set arrival [expr {[dict get $corners slow] * 1e12}]
        set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
        dict lappend leaves $leaf $arrival
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            dict set ports $pin $arrival
        }
    }
    return [list $ports $leaves]
}

proc summary {label ports} {
    set values [dict values $ports]
    set average [mean $values]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    puts [format "port_arrivals: %s: %d registers, mean %.1f ps, min %.1f, max %.1f, largest offset %.1f ps" \
        $label [llength $values] $average $lowest $highest [expr {max($highest - $average, $average - $lowest)}]]
    return $average
}

lassign [arrivals] ports leaves
set port_mean [summary $stage $ports]

# Leaves that hold port registers, latest last
set rows {}
set by_leaf {}
dict for {pin arrival} $ports {
    dict lappend by_leaf [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
}
dict for {leaf values} $by_leaf {
    set net [$block findNet $leaf]
    set kind [expr {[ungated_leaf $net $core_net] ? "ungated" : "gated"}]
    lappend rows [list [mean $values] $leaf $kind [llength $values] [llength [dict get $leaves $leaf]] \
        [location [$net getFirstOutput]]]
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row arrival leaf kind count sinks place
    puts [format "port_arrivals: leaf %s (%s, buffer at %.1f %.1f): %d port registers of %d sinks, mean %.1f ps (%+.1f)" \
        $leaf $kind {*}$place $count $sinks $arrival [expr {$arrival - $port_mean}]]
}

# Ungated leaves on time for the port registers
# The tree repair moves a late port register only to an ungated leaf within 20 um whose sinks
# arrive within 10 ps of the port mean.
set on_time {}
dict for {leaf values} $leaves {
    set net [$block findNet $leaf]
    if {$net ne "NULL" && [ungated_leaf $net $core_net] && abs([mean $values] - $port_mean) <= 10.0} {
        lappend on_time [list $leaf [location [$net getFirstOutput]]]
    }
}
puts "port_arrivals: [llength $on_time] ungated leaves within 10 ps of the port mean"
set late {}
dict for {pin arrival} $ports {
    set clock_pin [sta::sta_to_db_pin $pin]
    if {$arrival <= $port_mean + 20.0 || ![ungated_leaf [$clock_pin getNet] $core_net]} continue
    lassign [location $clock_pin] x y
    set nearest ""
    set distance 1e30
    foreach leaf $on_time {
        lassign [lindex $leaf 1] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) < $distance} {
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set nearest [lindex $leaf 0]
        }
    }
    dict set late $pin $arrival
    puts [format "port_arrivals: late %s %.1f ps (%+.1f) on %s, nearest on-time leaf %s %.1f um away" [get_full_name $pin] \
        $arrival [expr {$arrival - $port_mean}] [[$clock_pin getNet] getName] $nearest $distance]
}

# Clock path of the latest port register
set latest ""
dict for {pin arrival} $ports {
    if {$latest eq "" || $arrival > [dict get $ports $latest]} {
        set latest $pin
    }
}
set latest_cell [get_cells -of_objects $latest]
puts "port_arrivals: latest [get_full_name $latest]"
report_checks -path_delay min -corner slow -to [get_pins -of_objects $latest_cell -filter "name == D"] \
    -format full_clock_expanded -fields {cap fanout} -digits 1

# Trial in memory: the late ungated port registers on a leaf buffer of their own
# Each group gets a BUFx12f at its registers' centre, driven from the net PORT_TRIAL levels above
# its leaf. Nothing is written back to the database.
if {[info exists ::env(PORT_TRIAL)] && $::env(PORT_TRIAL) > 0} {
    if {$stage eq "6_final"} {
        error "port_arrivals: the trial needs placement estimates, not the final SPEF"
    }
    set groups {}
    dict for {pin arrival} $late {
        set clock_pin [sta::sta_to_db_pin $pin]
        dict lappend groups [[$clock_pin getNet] getName] $clock_pin
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set index 0
    dict for {leaf clock_pins} $groups {
        set source [$block findNet $leaf]
        for {set level 0} {$level < $::env(PORT_TRIAL)} {incr level} {
            set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach clock_pin $clock_pins {
            lassign [$clock_pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set buffer [odb::dbInst_create $block $master port_leaf_trial_$index]
        set net [odb::dbNet_create $block port_leaf_trial_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach clock_pin $clock_pins {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        $buffer setLocation [expr {int($sum_x / [llength $clock_pins])}] [expr {int($sum_y / [llength $clock_pins])}]
        $buffer setPlacementStatus PLACED
        puts "port_arrivals: trial: [llength $clock_pins] port registers of $leaf on a buffer from [$source getName]"
        incr index
    }
    estimate_parasitics -placement
    lassign [arrivals] trial_ports trial_leaves
    summary "trial, $::env(PORT_TRIAL) levels above the leaf" $trial_ports
}
