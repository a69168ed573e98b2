# Power by group, unit and kind, from the sign-off run's own table of instance power

set power_dir $::env(POWER_DIR)
set table_file [file join $power_dir instances.tsv]
set groups_file [file join $power_dir clocks.log]
set report_file [file join [file dirname $power_dir] report.json]
foreach file [list $table_file $groups_file $report_file] {
    if {![file readable $file]} {
        error "power_breakdown: $file is missing; run the sign-off power check first"
    }
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# The table's names carry no escapes
set inst_of {}
foreach inst [$block getInsts] {
    dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}

# Groups as sign-off counts them
set group_of {}
set stream [open $groups_file]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "GROUP"} {
        dict set group_of [lindex $line 2] [lindex $line 1]
    }
}
close $stream
if {![dict size $group_of]} {
    error "power_breakdown: no GROUP lines in $groups_file"
}

# Unit of a named instance
# Units are the top-level parts that hold registers, and the correlator's parts count as units
# of their own. Tree and repair cells carry a net's name after their own prefix, so a name
# counts only when it starts with a unit.
proc name_unit {name} {
    set parts [split [string map {\\ {}} $name] {./}]
    if {[llength $parts] < 2} {
        return ""
    }
    set top [lindex $parts 0]
    regsub -all {\[[0-9]+\]} $top {} top
    if {![dict exists $::units $top]} {
        return ""
    }
    if {$top eq "correlation"} {
        set top [lindex $parts 0].[lindex $parts 1]
        regsub -all {\[[0-9]+\]} $top {} top
    }
    return $top
}

set ::units {}
dict for {name group} $group_of {
    if {$group ne "sequential"} continue
    set parts [split $name {./}]
    if {[llength $parts] > 1} {
        set top [lindex $parts 0]
        regsub -all {\[[0-9]+\]} $top {} top
        dict set ::units $top 1
    }
}

# Unit of a flat-named cell (tree, repair and hold buffers, top-level gates)
# It takes the unit of the named cells that it drives, found forward through other flat cells.
proc driven_units {inst} {
    set units {}
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$depth < 10 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    set other [$load getInst]
                    set name [$other getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    set unit [name_unit $name]
                    if {$unit ne ""} {
                        dict set units $unit 1
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $units]
}

set totals {}
set stream [open $table_file]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_breakdown: unexpected header in $table_file: $header"
}
set count 0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} {
        error "power_breakdown: unparsed line in $table_file: $line"
    }
    if {![dict exists $inst_of $name]} {
        error "power_breakdown: $name is not in the database"
    }
    set inst [dict get $inst_of $name]
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[dict exists $group_of $name]} {
        set group [dict get $group_of $name]
    } else {
        set group combinational
    }
    if {$group eq "combinational" && [string match HB* $cell]} {
        set group "combinational (hold cells)"
    }
    set unit [name_unit $name]
    if {$unit eq ""} {
        set driven [driven_units $inst]
        if {[llength $driven] == 1} {
            set unit [lindex $driven 0]
        } elseif {[llength $driven] > 1} {
            set unit "(shared)"
        } else {
            set unit "(top)"
        }
    }
    foreach key [list [list group $group] [list unit $unit] [list both $group $unit]] {
        foreach {kind value} [list internal $internal switching $switching leakage $leakage] {
            dict set totals [join $key |] $kind [expr {[dict exists $totals [join $key |] $kind] \
                ? [dict get $totals [join $key |] $kind] + $value : $value}]
        }
    }
    incr count
}
close $stream

# Power that sign-off adds to each macro beside its Liberty figure
set report [open $report_file]
set json [read $report]
close $report
if {![regexp {"macro_power_mw":\s*([0-9.eE+-]+)} $json -> macro_mw] || ![regexp {"power_mw":\s*([0-9.eE+-]+)} $json -> power_mw]} {
    error "power_breakdown: no power figures in $report_file"
}

proc row {label values} {
    set internal [expr {[dict get $values internal] * 1e3}]
    set switching [expr {[dict get $values switching] * 1e3}]
    set leakage [expr {[dict get $values leakage] * 1e3}]
    puts [format "power_breakdown: %-44s %8.3f %8.3f %8.3f %8.3f" $label $internal $switching $leakage \
        [expr {$internal + $switching + $leakage}]]
}

puts "power_breakdown: $count instances of $table_file"
puts [format "power_breakdown: %-44s %8s %8s %8s %8s" "(mW)" internal switch leakage total]
foreach prefix {group unit both} {
    foreach key [lsort [dict keys $totals $prefix|*]] {
        row [join [lrange [split $key |] 1 end] " / "] [dict get $totals $key]
    }
}
set liberty_macro [expr {[dict get $totals group|macro internal] + [dict get $totals group|macro switching] \
    + [dict get $totals group|macro leakage]}]
puts [format "power_breakdown: macros %.3f mW from Liberty, %.3f mW added by the configuration, %.3f mW in all" \
    [expr {$liberty_macro * 1e3}] [expr {$macro_mw - $liberty_macro * 1e3}] $macro_mw]
puts [format "power_breakdown: sign-off power_mw %.3f" $power_mw]
