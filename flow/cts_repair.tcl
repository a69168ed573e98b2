# SRAM clocks, constraints against the built tree, and timing repair after clock_tree_synthesis

set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

# Ungated leaves of core_clk
# A leaf qualifies when only clock buffers lie between it and the port.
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

# SRAM access gates
# Each SRAM's access gate stands beside the buffer that drives the parent of the nearest ungated
# leaf, on that buffer's input net, and a BUFx12f beside the SRAM's clock pin takes the gate's
# output to the 25 fF pin. The gate's delay then stands in for the parent buffer's, so the SRAM
# arrives with that leaf's registers, and the tree net above carries only a short stub. Trials on
# run R20's placement: the wrapper's ICGx1 alone on the pin gave 357 ps of slew at SS; an ICGx4
# on the pin took 71 ps at FF and left the SRAM inputs 32 ps short of hold after repair; gates
# beside their SRAMs on nets two levels up loaded one net with six long stubs, which made a scan
# chain's last register 59 ps late at sign-off. Hung on a leaf itself, SRAMs slowed the clock
# edge at the leaf's registers to 94 ps at TT against 60 (run R04).
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_pin [$inst findITerm clk]
    set gated_net [$sram_pin getNet]
    set gate [[$gated_net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne "NULL"} continue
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
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set parent_buffer [[$parent getFirstOutput] getInst]
    set source [[$parent_buffer findITerm A] getNet]
    lassign [[$parent_buffer findITerm A] getAvgXY] found source_x source_y
    $gate_clock connect $source
    $gate setLocation $source_x $source_y
    $gate setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $clock_buffer sram_clock_buffer_$sram_count]
    set sram_net [odb::dbNet_create $block sram_clock_$sram_count]
    $sram_net setSigType CLOCK
    $gated_net setSigType CLOCK
    $sram_pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $sram_net
    $sram_pin connect $sram_net
    $buffer setLocation $sram_x $sram_y
    $buffer setPlacementStatus PLACED
    puts [format "cts_repair: %s clocked through %s and %s from %s above the leaf %s, %.1f um from its buffer" \
        [$inst getName] [$gate getName] [$buffer getName] [$source getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr sram_count
}
puts "cts_repair: $sram_count SRAM access gates on the register tree"
global_connect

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

# The reset synchronizers' first stages and the ends of the scan chains are port registers too,
# held to the same spread at sign-off
# Each search's path ends live only until the next search.
foreach {direction ports} {-from {core_rst_n ctl_rst_n scan_in[*]} -to {scan_out[*]}} {
    foreach path [find_timing_paths $direction [get_ports $ports] -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {![get_property $pin is_port]} {
                dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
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
puts [format "cts_repair: %d port registers, mean arrival %.1f ps, from %.1f to %.1f ps" [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Late port registers on an ungated leaf move to the nearest leaf within 20 um that arrives
# within 10 ps of the mean. A trim buffer can only delay a register, never bring it forward.
set leaf_arrivals {}
dict for {pin corners} $latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $leaves [$net getName]]} {
        dict lappend leaf_arrivals [$net getName] [expr {[dict get $corners slow] * 1e12}]
    }
}
set on_time {}
dict for {name arrivals} $leaf_arrivals {
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($arrival - $mean) <= 10.0} {
        lappend on_time [dict get $leaves $name]
    }
}
set moved 0
dict for {pin arrival} $port_pins {
    if {$arrival <= $mean + 25.0} continue
    set clock_pin [sta::sta_to_db_pin $pin]
    set net [$clock_pin getNet]
    if {![dict exists $leaves [$net getName]] || ![llength $on_time]} continue
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance [expr {20.0 * [$block getDbUnitsPerMicron]}]
    foreach leaf $on_time {
        lassign $leaf leaf_net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $best
    dict unset port_pins $pin
    incr moved
    puts [format "cts_repair: %s moved from %s (%.1f ps) to %s, %.1f um away" [get_full_name $pin] [$net getName] \
        $arrival [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "cts_repair: $moved late port registers moved to leaves on time"
estimate_parasitics -placement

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

# Port buffers
source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers cts_repair

# Constraints against the built tree
# The scan_in delays are cleared first, since the SDC now finds which chains start in ctl_clk.
unset_input_delay [get_ports {scan_in[*]}]
source $::env(CELERY_SDC)
set_propagated_clock [all_clocks]

# Scan paths in functional timing
# The flow leaves scan_en free so that hold repair covers the shift paths, but setup from one
# chain's flop to the next and from scan_en is then timed against the 1 GHz clocks and across
# the clock domains. These checks belong to shift mode at 100 MHz, so the flow drops them here.
# Paths from scan_in keep their setup check, which sign-off makes in functional mode too.
set_false_path -setup -from [all_registers] -to [get_pins -hierarchical */SI]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Useful skew on the built tree
# The squarer's capture registers sit on early leaves, and sizing alone cannot give their paths
# back what the tree takes: with the clock gates' lead estimated before the tree, core_clk lost
# 69.9 and 80.3 ps on them from placement to the tree (runs R10 and R11), which the routed
# database then left to the ECO's useful skew. Ahead of setup repair, each register that misses
# setup is clocked later by what it lacks of the stage margin, with the ECO's procedure, where
# its own outgoing paths have room. The port registers are left alone, since the port budgets
# count from their mean arrival.
source [file join [file dirname [info script]] useful_skew.tcl]
useful_skew cts $::env(SETUP_SLACK_MARGIN) $port_registers
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Setup repair to the stage margin
repair_timing_helper -setup

# Hold repair at both corners
# The delay cells are barred from the flow because synthesis used them as buffers, so they are
# freed here for hold repair alone.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells

# Hold delay behind the input port buffers
# The hold repair puts its delay cell on the first net of a failing path that has failing loads,
# and from an input that is the port's own net, whose only load is the port buffer. Every cell
# behind the port is then delayed: behind cmd_valid, the command FIFO's clock gate enables, which
# had over 130 ps of hold slack at FF, lost 86.3 ps of setup at SS to an HB4 (102.9 ps) for the
# write pointer's 4 ps of hold at FF (run R08). Here the flow follows each input from its port
# buffer through cells that have one load, to the first net where some loads fail hold and some
# do not, and gives the failing ones delay cells of their own, from the smallest up, until they
# meet the hold margin. The repair after it then finds those paths mended.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set port_delay_setup_floor 200.0
set port_delay_cells {}
foreach size {1 2 3 4} {
    lappend port_delay_cells HB${size}xp67_ASAP7_75t_$::env(PRIMARY_VT_TAG)
}
proc pin_hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}
set port_delays 0
set port_delay_nets 0
foreach port [get_ports * -filter "direction == input"] {
    set port_net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set driver [sta::find_pin [$buffer getName]/Y]
    if {$driver eq "NULL" || $driver eq ""} continue

    # The first net with both failing and passing loads
    set failing {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [get_nets -of_objects $driver]
        if {$net eq ""} break
        set failing {}
        set passing 0
        set loads [get_pins -of_objects $net -filter "direction == input"]
        foreach pin $loads {
            if {[pin_hold_slack $pin] < $hold_margin} {
                lappend failing $pin
            } else {
                incr passing
            }
        }
        if {![llength $failing] || $passing} break
        set failing {}
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $outputs] != 1 || [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [get_property $cell ref_name]]} break
        set driver [lindex $outputs 0]
    }
    if {![llength $failing]} continue

    # The repair weighs each delay cell against setup, and this step does not, so it takes only
    # loads with ample setup slack, such as the stream ports' (over 800 ps); the AXI ready inputs
    # (within 30 ps) stay with the repair.
    set setup_least 1e30
    foreach pin $failing {
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF"} {
            set setup_least [expr {min($setup_least, $setup)}]
        }
    }
    if {$setup_least < $port_delay_setup_floor} {
        puts [format "cts_repair: %s left to the repair, %.1f ps of setup slack on its failing loads" \
            [get_full_name $port] $setup_least]
        continue
    }

    # insert_buffer may add a number to the name given, so each delay cell is found as the
    # driver of the failing loads.
    set chain 0
    set worst -1e30
    while {$chain < 4} {
        set name port_hold_${port_delay_nets}_$chain
        insert_buffer -buffer_cell [lindex $port_delay_cells 0] -net [get_nets -of_objects [lindex $failing 0]] \
            -load_pins $failing -buffer_name $name -net_name $name
        incr chain
        set delay_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $failing 0]] \
            -filter "direction == output"]]
        foreach cell $port_delay_cells {
            if {[get_property $delay_inst ref_name] ne $cell} {
                replace_cell $delay_inst [lindex [get_lib_cells */$cell] 0]
            }
            estimate_parasitics -placement
            set worst 1e30
            set setup_now 1e30
            foreach pin $failing {
                set worst [expr {min($worst, [pin_hold_slack $pin])}]
                set setup [get_property $pin slack_max]
                if {$setup ne "" && $setup ne "INF"} {
                    set setup_now [expr {min($setup_now, $setup)}]
                }
            }
            # Half the floor is the least setup slack that a delay cell may leave
            if {$worst >= $hold_margin || $setup_now < $port_delay_setup_floor / 2} break
        }
        if {$worst >= $hold_margin || $setup_now < $port_delay_setup_floor / 2} break
    }
    puts [format "cts_repair: %s: %d of %d loads of %s behind %d delay cells, worst hold slack %.1f ps" \
        [get_full_name $port] [llength $failing] [expr {[llength $failing] + $passing}] [get_full_name $net] \
        $chain $worst]
    incr port_delays $chain
    incr port_delay_nets
}
puts "cts_repair: $port_delays delay cells on $port_delay_nets nets behind input ports"

repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
