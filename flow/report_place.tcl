# Placed timing at the slow corner, by clock
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

foreach clock {core_clk ctl_clk} {
    set paths [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -corner slow -path_group $clock]
    puts [format "placed %s slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock \
        [get_property $worst slack] $total [llength $paths]]
    report_checks -path_delay max -corner slow -path_group $clock -fields {slew cap fanout} -digits 1
}

report_checks -path_delay min -corner fast -digits 1
report_design_area

# Cells by Vt flavour, SRAMs, taps and fill left out
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TAPCELL|^FILLER|^DECAP} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
dict for {flavour count} $counts {
    puts [format "placed cells %s: %d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
