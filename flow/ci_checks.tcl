# CI gate on the globally placed database: every constraint matches, every endpoint is
# constrained, the SRAMs are legal and every supply pin is connected

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Object queries that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [ci_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Constraints of one mode
set mode $::env(CHECK_MODE)
switch -- $mode {
    flow {
        set sdc $::env(SDC_FILE)
    }
    func {
        unset -nocomplain ::env(CELERY_FLOW_SDC)
        set sdc $::env(SDC_FILE)
    }
    shift {
        unset -nocomplain ::env(CELERY_FLOW_SDC)
        set sdc [file dirname $::env(SDC_FILE)]/celery_hsum.shift.sdc
    }
    default {
        error "ci_checks: unknown mode $mode"
    }
}
read_sdc $sdc
result [expr {[llength $unmatched] == 0}] "$mode constraints" "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register unclocked in shift mode. Holding SE at 0 on the gates times the same clock.
if {$mode eq "shift"} {
    suppress_message STA 1521
    set gates [ci_get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_case_analysis 0 [ci_get_pins -of_objects $gates -filter "direction == input && name == SE"]
}

# Unconstrained endpoints, unclocked registers and timing loops
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
result $clean "$mode check_setup" [expr {$clean ? "clean" : "see the warnings above"}]

if {$mode eq "flow"} {
    # SRAMs
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set problems {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "status [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend problems "overlaps [$other getName]"
            }
        }
        result [expr {[llength $problems] == 0}] "legal SRAM" "$name [join $problems {, }]"
    }

    # Supply pins, by the global connection rules kept in the database. Cells are not legal
    # yet, so the grid check covers the supply shapes and leaves out the rail contacts.
    global_connect
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    result [expr {[llength $open] == 0}] "supply pins" "[llength $open] unconnected [lrange $open 0 4]"
    foreach net {VDD VSS} {
        set code [catch {check_power_grid -net $net -floorplanning} message]
        result [expr {$code == 0}] "grid $net" [expr {$code ? $message : "connected"}]
    }
}

if {$failures} {
    puts "ci_checks: $failures failed in mode $mode"
    exit 1
}
puts "ci_checks: all passed in mode $mode"
