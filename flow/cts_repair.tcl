# SRAM clocks, constraints against the built tree, and timing repair after clock_tree_synthesis

set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

# Ungated leaves of core_clk
# A leaf qualifies when only clock buffers lie between it and the port, and the AXI branch is
# left out so that its arrivals stay where the tree put them.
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
        if {[$inst getName] eq "axi_port_clock_root" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || $net eq $core_net || [dict exists $leaves [$net getName]]} continue
    if {[ungated_leaf $net $core_net]} {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        dict set leaves [$net getName] [list $net $x $y]
    }
}
if {![dict size $leaves]} {
    error "cts_repair: no ungated leaf of core_clk found"
}

# SRAM clock pins onto the nearest leaf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_pin [$inst findITerm clk]
    if {[$sram_pin getNet] ne "NULL"} continue
    lassign [$sram_pin getAvgXY] found sram_x sram_y
    set best ""
    set best_distance 1e30
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $sram_pin connect $best
    puts [format "cts_repair: %s on %s, %.1f um from its buffer" [[$sram_pin getInst] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Arrivals at the registers on the built tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]

# AXI port registers
# Every output register and every data-input capture register of the AXI port must arrive within
# 30 ps of their mean, because the port budgets count from that mean. The direct-clocked ones
# sit a clock gate's delay ahead of the gated banks, so each leaf gets a trim buffer in front of
# the port registers that arrive more than 20 ps early.
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set axi_data_inputs {}
foreach port [get_ports m_axi_* -filter "direction == input"] {
    if {![string match *ready [get_full_name $port]]} {
        lappend axi_data_inputs $port
    }
}
set port_registers {}
foreach cell [concat [get_fanin -to $axi_outputs -startpoints_only -only_cells] \
    [get_fanout -from $axi_data_inputs -endpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
set port_pins {}
dict for {pin corners} $latencies {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set arrival [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
        dict set port_pins $pin [expr {$arrival * 1e12}]
    }
}
set values [dict values $port_pins]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "cts_repair: %d AXI port registers, mean arrival %.1f ps, from %.1f to %.1f ps" [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

set early {}
dict for {pin arrival} $port_pins {
    if {$arrival < $mean - 20.0} {
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set trim 0
set index 0
dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG) -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -buffer_name axi_port_trim_$index -net_name axi_port_trim_$index
    incr trim [llength $pins]
    incr index
}
puts "cts_repair: [dict size $early] trim buffers for $trim early AXI port registers"

# Constraints against the built tree
source $::env(CELERY_SDC)
set_propagated_clock [all_clocks]

# Scan paths in functional timing
# The flow leaves scan_en free so that hold repair covers the shift paths, but setup on every SI
# pin and from scan_en is then timed against the 1 GHz clocks and across the clock domains. These
# setup checks belong to shift mode at 100 MHz, so the flow drops them here.
set_false_path -setup -to [get_pins -hierarchical */SI]
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup repair to the stage margin
repair_timing_helper -setup

# Hold repair at both corners
# The delay cells are barred from the flow because synthesis used them as buffers, so they are
# freed here for hold repair alone.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
