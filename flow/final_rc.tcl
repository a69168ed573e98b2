# M8 and M9 resistance from the extraction rules
# The platform leaves them at zero, which stops the grid analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bump sites as grid sources
# Without a source file the analysis feeds every M9 supply pin along its whole length. We write
# the sign-off configuration's feed points into one source file per net instead.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set config_file_name $project_dir/signoff/celery_hsum.toml
set config_file [open $config_file_name]
set config [read $config_file]
close $config_file

dict for {net voltage} [dict merge $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set points {}
  if {[regexp "sources\\.$net = \\\[(.*?)\\\]\\\]" $config -> sources]} {
    set points [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $sources]
  }
  if {[llength $points] == 0} {
    error "final_rc: no bump sources for $net in $config_file_name"
  }
  set source_file [open $::env(RESULTS_DIR)/$net.vsrc w]
  foreach {-> x y} $points {
    puts $source_file "$x,$y,0,$voltage"
  }
  close $source_file
}

# The stock report calls analyze_power_grid without a source file, so the command is wrapped to
# pass one. It also writes the voltage at each cell pin, to locate the worst drop.
rename analyze_power_grid analyze_power_grid_from_pins
proc analyze_power_grid {args} {
  set net [dict get $args -net]
  analyze_power_grid_from_pins {*}$args -vsrc $::env(RESULTS_DIR)/$net.vsrc \
    -voltage_file $::env(REPORTS_DIR)/$net.voltage.csv
}

# SRAM power
# Each SRAM draws the specification's figure on top of its Liberty power, as in the sign-off
# power check. Note that the analysis then prints a total with only that figure for the SRAMs.
set limits_file_name $project_dir/signoff/celery_hsum.limits.toml
set limits_file [open $limits_file_name]
set limits [read $limits_file]
close $limits_file

set sram_power [dict create]
foreach {-> master milliwatts} [regexp -all -inline {macro_mw\.(\w+) = ([0-9.]+)} $limits] {
  dict set sram_power $master [expr {$milliwatts * 1e-3}]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  }
}

# The logic keeps the default activity of the flow at the slow corner, while sign-off reads the
# workload bench's activity at TT, so this drop reads well above sign-off's.
puts "final_rc: grid fed at the bump sites of [file tail $config_file_name], default activity, SRAM power from [file tail $limits_file_name]"
