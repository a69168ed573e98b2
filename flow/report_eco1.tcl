# ECO 1 register paths at both corners with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set register [get_cells {axi/m_axi_arqos*}]
if {[llength $register] != 1} {
    error "report_eco1: expected one m_axi_arqos register, found [llength $register]"
}
set data_pin [get_pins -of_objects $register -filter "direction == input && name == D"]
puts "report_eco1: register [get_full_name $register] ([get_property $register ref_name])"

# Into the register and from it to the port
foreach {check corner} {max slow min slow max fast min fast} {
    set into [get_property [find_timing_paths -path_delay $check -corner $corner -to $data_pin] slack]
    set out [get_property [find_timing_paths -path_delay $check -corner $corner -from $register] slack]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "report_eco1: %s %s: to D %.1f ps, from the register %.1f ps" $name $corner $into $out]
}
report_checks -path_delay max -corner slow -to $data_pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to $data_pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -from $register -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -from $register -format full_clock_expanded -fields {slew cap fanout} -digits 1

# The capture clock paths above show the slew at the clock pin
# Each input net of the new logic: setup slack of the worst path through it
foreach pin [get_pins -of_objects [get_cells {spare_*_inv_* spare_*_oai22_* spare_*_and_* spare_*_buf_*}] -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {![string match spare_*_low_* [get_full_name $net]]} {
        set slack [get_property [find_timing_paths -path_delay max -corner slow -through $pin] slack]
        puts [format "report_eco1: through %s (%s): setup slow %.1f ps" [get_full_name $pin] [get_full_name $net] $slack]
    }
}
