# Setup slack lost from stage to stage on one run's databases, against each stage's margin (openroad)

# Time-out
# The watchdog ends with this session, so it can never signal a later process that reuses the id.
set limit 3600
if {[info exists ::env(METRICS_TIMEOUT)]} {
    set limit $::env(METRICS_TIMEOUT)
}
exec sh -c "end=\$((\$(date +%s) + $limit)); while kill -0 [pid] 2>/dev/null; do\
    if \[ \$(date +%s) -ge \$end \]; then echo 'FAIL stage_margins: no result within $limit s'; kill -9 [pid]; exit 0; fi;\
    sleep 2; done" >@ stdout 2>@ stderr &

# Stages in flow order
# Each row gives the database, the parasitics that the flow sees at that stage, and the flow
# variable holding the margin that must cover the loss from that stage to the next.
set stages {
    synthesis    {1_synth.odb ideal          SYNTH_SETUP_MARGIN}
    placement    {3_place.odb placement      PLACE_SETUP_MARGIN}
    cts          {4_cts.odb   placement      CTS_SETUP_MARGIN}
    global_route {5_1_grt.odb global_routing GRT_SETUP_MARGIN}
    final        {6_final.odb extracted      {}}
}
set results $::env(RESULTS_DIR)
if {[info exists ::env(METRICS_RESULTS)]} {
    set results $::env(METRICS_RESULTS)
}

set trace_count 20
proc endpoint_name {path} {
    return [get_full_name [get_property $path endpoint]]
}

# One stage in a session of its own
if {[info exists ::env(STAGE_MARGINS_STAGE)]} {
    set stage $::env(STAGE_MARGINS_STAGE)
    lassign [dict get $stages $stage] database parasitics

    source $::env(PLATFORM_TCL)
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $results/$database

    # The flow's wire RC, for the estimates only. set_layer_rc also rewrites the via resistance
    # in the database, which OpenRCX would then read, so the final stage leaves it out.
    if {$parasitics ne "extracted"} {
        if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
            source $::env(LAYER_PARASITICS_FILE)
        } else {
            source $::env(PLATFORM_DIR)/setRC.tcl
        }
    }

    # Parasitics go in ahead of the constraints, since the SDC measures the clock arrival at
    # the registers once the tree is built, and again after them because set_load changes them.
    if {$stage ni {synthesis placement}} {
        set ::clock_tree_built 1
    }
    switch $parasitics {
        ideal {
            read_sdc $::env(SDC_FILE)
        }
        placement {
            estimate_parasitics -placement
            read_sdc $::env(SDC_FILE)
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
            read_sdc $::env(SDC_FILE)
            estimate_parasitics -global_routing
        }
        extracted {
            set spef [file tempfile spef_path stage_margins.spef]
            close $spef
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $spef_path
            read_spef $spef_path
            read_sdc $::env(SDC_FILE)
            read_spef $spef_path
            file delete $spef_path
        }
    }

    if {$stage ni {synthesis placement}} {
        set_propagated_clock [all_clocks]
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set path [find_timing_paths -path_delay max -path_group $name]
        if {$path eq ""} {
            puts "WNS $stage $name none"
        } else {
            puts [format "WNS %s %s %.1f %s" $stage $name [get_property $path slack] \
                [endpoint_name $path]]
        }
    }

    # Worst final endpoints, traced through every stage
    # The final stage picks them; the other stages read the list back and time each one.
    set endpoint_file $::env(STAGE_MARGINS_ENDPOINTS)
    if {$stage eq "final"} {
        set list [open $endpoint_file w]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach path [find_timing_paths -path_delay max -path_group $name \
                -group_path_count $::trace_count -endpoint_path_count 1] {
                puts $list [list $name [endpoint_name $path]]
            }
        }
        close $list
    }
    set list [open $endpoint_file]
    foreach line [split [string trim [read $list]] \n] {
        lassign $line name endpoint
        set object [sta::find_pin $endpoint]
        if {$object eq "NULL" || $object eq ""} {
            set object [get_ports -quiet $endpoint]
        }
        set slack none
        if {$object ne "NULL" && $object ne ""} {
            set path [find_timing_paths -path_delay max -to $object]
            if {$path ne ""} {
                set slack [format %.1f [get_property $path slack]]
            }
        }
        puts "ENDPOINT $stage $name $slack $endpoint"
    }
    close $list
    exit 0
}

# Chain of databases
# Each stage must hold only registers that the stage before it has, which catches a database
# left over from an earlier synthesis. The flow may drop unloaded registers and the scan stitch
# adds lockup latches, so latches are left out and the test is one of inclusion. The spare flops
# that placement adds have their clock pin tied low, and are left out as well.
proc tied_clock {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc registers {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set names {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
        if {[regexp {^(DFF|SDF|ASYNC_DFF|ICG)} [[$inst getMaster] getName]] && ![tied_clock $inst]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $database
    return $names
}

set failed 0
set previous ""
dict for {stage row} $stages {
    lassign $row database parasitics margin
    set path $results/$database
    if {$margin ne "" && !([info exists ::env($margin)] && [string is double -strict $::env($margin)])} {
        puts "FAIL stage_margins: the flow variable $margin is not set to a number"
        set failed 1
    }
    if {![file exists $path]} {
        puts "FAIL stage_margins: no $stage database $path"
        set failed 1
        set previous ""
        continue
    }
    set current [registers $path]
    if {$previous ne ""} {
        set foreign {}
        foreach name [dict keys $current] {
            if {![dict exists $registers $name]} {
                lappend foreign $name
            }
        }
        if {[llength $foreign] > 0} {
            puts "FAIL stage_margins: $database has [llength $foreign] registers that $previous lacks,\
                such as [lindex $foreign 0], so the two are not from one run"
            set failed 1
        }
    }
    set previous $database
    set registers $current
}
if {$failed} {
    exit 1
}

# Worst slack per clock at each stage
set threads 1
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
}
# The final stage goes first, since it picks the endpoints that the others trace.
set endpoint_handle [file tempfile endpoint_path stage_margins.endpoints]
close $endpoint_handle
set ::env(STAGE_MARGINS_ENDPOINTS) $endpoint_path
set slack {}
set traced_slack {}
set worst {}
set traced {}
set order [dict keys $stages]
foreach stage [concat [lindex $order end] [lrange $order 0 end-1]] {
    set database [lindex [dict get $stages $stage] 0]
    set ::env(STAGE_MARGINS_STAGE) $stage
    set status [catch {exec timeout $limit $openroad -no_init -no_splash -exit -threads $threads [info script] 2>@1} log]
    unset ::env(STAGE_MARGINS_STAGE)
    set lines [regexp -all -inline -line {^WNS \S+ \S+ \S+(?: \S+)?$} $log]
    set endpoint_lines [regexp -all -inline -line {^ENDPOINT \S+ \S+ \S+ \S+$} $log]
    if {$status != 0 || [llength $lines] == 0 || [llength $endpoint_lines] == 0} {
        puts [join [lrange [split $log \n] end-15 end] \n]
        puts "FAIL stage_margins: the $stage session on $database ended without a result"
        file delete $endpoint_path
        exit 1
    }
    foreach line $lines {
        lassign $line - - clock value endpoint
        if {![string is double -strict $value]} {
            puts "FAIL stage_margins: $stage $clock has no setup path to time ($line)"
            file delete $endpoint_path
            exit 1
        }
        dict set slack $clock $stage $value
        dict set worst $clock $stage $endpoint
    }
    foreach line $endpoint_lines {
        lassign $line - - clock value endpoint
        dict lappend traced $clock $endpoint
        dict set traced_slack $clock $endpoint $stage $value
    }
}
file delete $endpoint_path
foreach clock [dict keys $slack] {
    foreach stage $order {
        puts [format "INFO %-12s %-8s WNS %7.1f ps at %s" $stage $clock [dict get $slack $clock $stage] \
            [dict get $worst $clock $stage]]
    }
}

# Trace of the worst final endpoints
# A loss that the traced endpoints share is one path degrading; a stage WNS that comes from an
# endpoint outside the list means the worst path moved there.
foreach clock [dict keys $slack] {
    set endpoints [lsort -unique [dict get $traced $clock]]
    puts "INFO trace $clock: slack (ps) of the [llength $endpoints] worst final endpoints at [join $order {, }]"
    set rows {}
    foreach endpoint $endpoints {
        set values {}
        foreach stage $order {
            if {[dict exists $traced_slack $clock $endpoint $stage]} {
                lappend values [dict get $traced_slack $clock $endpoint $stage]
            } else {
                lappend values none
            }
        }
        lappend rows [list [lindex $values end] $endpoint $values]
    }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row - endpoint values
        puts [format "INFO trace %-8s %s  %s" $clock [join [lmap value $values {format %8s $value}] ""] $endpoint]
    }
    foreach stage [lrange $order 0 end-1] next [lrange $order 1 end] {
        set losses {}
        foreach row $rows {
            set values [lindex $row 2]
            set before [lindex $values [lsearch $order $stage]]
            set after [lindex $values [lsearch $order $next]]
            if {[string is double -strict $before] && [string is double -strict $after]} {
                lappend losses [expr {$before - $after}]
            }
        }
        set moved [expr {[dict get $worst $clock $next] in $endpoints ? "among them" : "elsewhere"}]
        if {[llength $losses] == 0} {
            puts "INFO trace $clock $stage to $next: no traced endpoint timed at both stages"
            continue
        }
        set losses [lsort -real $losses]
        puts [format "INFO trace %s %s to %s: traced endpoints lost %.1f / %.1f / %.1f ps (least / median / most), stage worst at %s %s" \
            $clock $stage $next [lindex $losses 0] [lindex $losses [expr {[llength $losses] / 2}]] \
            [lindex $losses end] [dict get $worst $clock $next] $moved]
    }
}

# Loss against the margin
foreach clock [dict keys $slack] {
    foreach stage [lrange $order 0 end-1] next [lrange $order 1 end] {
        set margin [lindex [dict get $stages $stage] 2]
        if {![dict exists $slack $clock $stage] || ![dict exists $slack $clock $next]} {
            puts "FAIL stage_margins: $clock is missing at $stage or $next"
            set failed 1
            continue
        }
        set before [dict get $slack $clock $stage]
        set after [dict get $slack $clock $next]
        set lost [expr {$before - $after}]
        set allowed $::env($margin)
        set verdict [expr {$lost <= $allowed ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        puts [format "%s stage_margin %s %s to %s: %.1f ps lost (WNS %.1f to %.1f), margin %s ps" \
            $verdict $clock $stage $next $lost $before $after $allowed]
    }
}
exit $failed
