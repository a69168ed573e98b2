# Global-route estimates with the fitted RC table against OpenRCX on the routed block (openroad)

# Time-out
# The watchdog ends with this session, so it can never signal a later process that reuses the id.
set limit 1800
if {[info exists ::env(METRICS_TIMEOUT)]} {
    set limit $::env(METRICS_TIMEOUT)
}
exec sh -c "end=\$((\$(date +%s) + $limit)); while kill -0 [pid] 2>/dev/null; do\
    if \[ \$(date +%s) -ge \$end \]; then echo 'FAIL rc_correlation: no result within $limit s'; kill -9 [pid]; exit 0; fi;\
    sleep 2; done" >@ stdout 2>@ stderr &

# Inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(METRICS_DB)]} {
    set database $::env(METRICS_DB)
}
set table $project/flow/platform/rc_table.tcl
if {[info exists ::env(RC_TABLE)]} {
    set table $::env(RC_TABLE)
}
foreach file [list $database $table $::env(RCX_RULES) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        puts "FAIL rc_correlation: no input file $file"
        exit 1
    }
}

source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $database
set ::clock_tree_built 1

# Routed nets over 20 um
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_step [odb::dbWirePathShape]
proc routed_length {wire} {
    global wire_paths wire_path wire_step
    set length 0
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        while {[$wire_paths getNextShape $wire_step]} {
            set shape [$wire_step cget -shape]
            if {![$shape isVia]} {
                set length [expr {$length + abs([$shape getDX] - [$shape getDY])}]
            }
        }
    }
    return $length
}

set minimum_length 20.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set long_nets {}
foreach net [get_nets *] {
    set routed [sta::sta_to_db_net $net]
    if {[$routed getSigType] in {POWER GROUND} || [$routed isSpecial]} continue
    set wire [$routed getWire]
    if {$wire eq "NULL"} continue
    if {[routed_length $wire] > $minimum_length * $dbu} {
        lappend long_nets $net
    }
}
if {[llength $long_nets] == 0} {
    puts "FAIL rc_correlation: no routed net over $minimum_length um in $database"
    exit 1
}

# Wire delay per net
source [file join [file dirname [info script]] wire_delays.tcl]

proc worst_slacks {} {
    set slacks {}
    foreach clock [all_clocks] {
        set path [find_timing_paths -path_delay max -path_group [get_name $clock]]
        if {$path ne ""} {
            dict set slacks [get_name $clock] [get_property $path slack]
        }
    }
    return $slacks
}

# Extracted
# Parasitics are set ahead of the constraints, since the SDC measures the clock arrival at the
# registers, and again after them because set_load changes them. The estimate then replaces them
# under the same constraints, so only the parasitics differ between the two timings.
set spef [file tempfile spef_path rc_correlation.spef]
close $spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_path
read_spef $spef_path
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_path
file delete $spef_path
set extracted_delays [wire_delays $long_nets]
set extracted_slacks [worst_slacks]

# Global-route estimate
# The table is read only now, because set_layer_rc also rewrites the via resistance in the
# database, which the extraction above would otherwise have used.
source $table
estimate_parasitics -global_routing
set estimated_delays [wire_delays $long_nets]
set estimated_slacks [worst_slacks]

# Wire delay within 10% on 90% of the nets
# A net that has no wire delay on either side counts as outside the 10%.
set failed 0
set within 0
set unmeasured 0
set ratios {}
foreach net $long_nets {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $extracted_delays $name] || ![dict exists $estimated_delays $name]} {
        incr unmeasured
        continue
    }
    set estimated [dict get $estimated_delays $name]
    set extracted [dict get $extracted_delays $name]
    if {$extracted <= 0} {
        incr unmeasured
        continue
    }
    lappend ratios [expr {$estimated / $extracted}]
    if {abs($estimated - $extracted) <= 0.10 * $extracted} {
        incr within
    }
}
set counted [llength $long_nets]
if {[llength $ratios] == 0} {
    puts "FAIL rc_wire_delay: no wire delay could be compared"
    exit 1
}
set ratios [lsort -real $ratios]
proc percentile {sorted fraction} {
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}
puts [format "INFO rc_wire_delay: estimated over extracted, 10th/50th/90th percentile %.3f / %.3f / %.3f, %d nets not measured" \
    [percentile $ratios 0.1] [percentile $ratios 0.5] [percentile $ratios 0.9] $unmeasured]
set share [expr {100.0 * $within / $counted}]
set verdict [expr {$share >= 90.0 ? "PASS" : "FAIL"}]
puts [format "%s rc_wire_delay: %.1f%% of %d nets over %.0f um within 10%% of extracted, 90%% needed" \
    $verdict $share $counted $minimum_length]
if {$verdict eq "FAIL"} {
    set failed 1
}

# Global-route WNS within 20 ps of extracted
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $estimated_slacks $name] || ![dict exists $extracted_slacks $name]} {
        puts "FAIL rc_wns $name: no setup path to time"
        set failed 1
        continue
    }
    set estimated [dict get $estimated_slacks $name]
    set extracted [dict get $extracted_slacks $name]
    set difference [expr {$estimated - $extracted}]
    set verdict [expr {abs($difference) <= 20.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s rc_wns %s: global route %.1f ps, extracted %.1f ps, difference %.1f ps, limit 20 ps" \
        $verdict $name $estimated $extracted $difference]
}
exit $failed
