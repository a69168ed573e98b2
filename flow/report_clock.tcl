# Timing, clock tree and AXI port-register arrivals of one stage, per corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The final database is read with its extracted SPEF at each corner, earlier ones use estimates.
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "$stage: parasitics $parasitics"

# Setup and hold by clock
foreach clock {core_clk ctl_clk} {
    foreach {check corner} {max slow min slow min fast} {
        # A path object lives only until the next search, so its slack is read at once
        set worst [get_property [find_timing_paths -path_delay $check -corner $corner -path_group $clock] slack]
        set failing [find_timing_paths -path_delay $check -corner $corner -path_group $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $name $clock $corner \
            $worst $total [llength $failing]]
    }
}
report_checks -path_delay max -corner slow -path_group core_clk -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1

# Insertion delay and skew at the registers
source /opt/signoff/sdc.tcl
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set off [expr {max($highest - $mean, $mean - $lowest)}]
    return [list $mean $lowest $highest $off]
}

foreach clock {core_clk ctl_clk} {
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} [dict get $latencies $clock] {
            if {[dict exists $corners $corner]} {
                lappend values [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        lassign [spread $values] mean lowest highest
        puts [format "%s clock %s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
            $stage $clock $corner [llength $values] $mean $lowest $highest [expr {$highest - $lowest}]]
        report_clock_skew -setup -corner $corner -digits 1
    }
}

# AXI port registers
# Every register with a path to or from an m_axi port, so the ready inputs' loads count too.
# Offsets are given from the port registers' own mean and from the mean over all registers,
# which the port budgets count from.
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set port_registers {}
foreach cell [concat [get_fanin -to $axi_outputs -startpoints_only -only_cells] \
    [get_fanout -from $axi_inputs -endpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
foreach corner {slow fast} {
    set values {}
    set everything {}
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners $corner]} continue
        set arrival [expr {[dict get $corners $corner] * 1e12}]
        lappend everything $arrival
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend values $arrival
        }
    }
    lassign [spread $values] mean lowest highest off
    set reference [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
    puts [format "%s AXI port registers %s: %d registers, mean arrival %.1f ps, min %.1f, max %.1f, largest offset %.1f ps from their mean, %.1f to %.1f ps from the mean of all registers (%.1f ps)" \
        $stage $corner [llength $values] $mean $lowest $highest $off [expr {$lowest - $reference}] \
        [expr {$highest - $reference}] $reference]
}

# Area, utilization and Vt mix
report_design_area
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
dict for {flavour count} $counts {
    puts [format "%s cells %sVT: %d (%.1f%%)" $stage $flavour $count [expr {100.0 * $count / $total}]]
}
