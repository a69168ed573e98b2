# SLVT share of the standard cells on one database (openroad)

# Time-out
# The watchdog ends with this session, so it can never signal a later process that reuses the id.
set limit 600
if {[info exists ::env(METRICS_TIMEOUT)]} {
    set limit $::env(METRICS_TIMEOUT)
}
exec sh -c "end=\$((\$(date +%s) + $limit)); while kill -0 [pid] 2>/dev/null; do\
    if \[ \$(date +%s) -ge \$end \]; then echo 'FAIL slvt_share: no result within $limit s'; kill -9 [pid]; exit 0; fi;\
    sleep 2; done" >@ stdout 2>@ stderr &

# Database
if {[info exists ::env(METRICS_DB)]} {
    set database $::env(METRICS_DB)
} else {
    set database $::env(RESULTS_DIR)/6_final.odb
}
if {![file exists $database]} {
    puts "FAIL slvt_share: no database $database"
    exit 1
}
read_db $database

# Count logic cells by flavour
# Fill, decap and tap cells are left out. They carry no logic, and their number follows the
# empty area of the rows and the tap pitch rather than the netlist, so they would only dilute
# the share. SRAMs are blocks and not standard cells.
set counts {R 0 L 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} continue
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "INFO [file tail $database]: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT cells"

if {[llength $unknown] > 0} {
    puts "FAIL slvt_share: [llength $unknown] cells without a Vt suffix, such as [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells in $database"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set limit_percent 35.0
if {$share <= $limit_percent} {
    puts [format "PASS slvt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $total $limit_percent]
} else {
    puts [format "FAIL slvt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $total $limit_percent]
    exit 1
}
