#!/usr/bin/env tclsh
# Generated ASAP7 platform against the installed kit, file by file

if {[llength $argv] != 2} {
    puts stderr "usage: platform_diff.tcl PLATFORM_DIR KIT_DIR"
    exit 1
}
lassign $argv platform kit
foreach {what folder} [list platform $platform kit $kit] {
    if {![file isdirectory $folder] || ![file readable $folder]} {
        puts "FAIL platform_diff: no readable $what folder $folder"
        exit 1
    }
}
set platform [file normalize $platform]
set kit [file normalize $kit]
puts "platform_diff: $platform against $kit"

set failures 0
proc fail {message} {
    puts "FAIL      $message"
    incr ::failures
}

# Expected differences
set own {GENERATED clock_cells.txt dont_use.txt fill_cells.txt hold_buffers.txt tap_cells.txt tie_cells.txt}
set rewritten {
    lef/fakeram_256x64.lef  {SRAM orientation restricted to R0 and MY}
    lef/fakeram_256x128.lef {SRAM orientation restricted to R0 and MY}
    make_tracks.tcl         {no routing tracks above M7}
    setRC.tcl               {fitted table appended, estimates only}
    config.mk               {replaced by the flow's own settings}
}

# These copies must match the kit byte for byte, whatever the list above says, so that the
# extraction rules, the DRC deck, the stream-out layers and every Liberty and cell LEF stay the kit's.
set identical {rcx_patterns.rules drc/* KLayout/* lib/* lef/asap7* gds/* yoSys/* liberty_suppressions.tcl}

# Kit files the platform does not take
set omitted {
    README.md                    {kit notes}
    constraints.sdc              {example constraints, every block has its own SDC}
    fakeram.cfg                  {SRAM generator settings}
    ram/*                        {SRAM generator settings}
    fastroute.tcl                {global-route layers and capacity, set by the block}
    openRoad/tapcell.tcl         {tap insertion, a block hook}
    openRoad/pdn/*               {power grid, a block hook}
    openlane/*                   {settings of another flow}
    verilog/*                    {simulation models}
    lef/fakeram7_*               {SRAM macros not used}
    lef/fakeram_*                {SRAM macros not used}
    lef/fakeregfile_*            {register-file macros not used}
    lef/asap7sc7p5t_DF*          {multi-bit flops, left out with flop clustering}
    lef/asap7sc7p5t_28_SRAM_*    {SRAM-Vt flavour, not in the Vt list}
    gds/asap7sc7p5t_28_SRAM_*    {SRAM-Vt flavour, not in the Vt list}
    lib/NLDM/fakeram7_*          {SRAM macros not used}
    lib/NLDM/fakeram_*           {SRAM macros not used}
    lib/NLDM/fakeregfile_*       {register-file macros not used}
    lib/NLDM/asap7sc7p5t_*_SRAM_* {SRAM-Vt flavour, not in the Vt list}
    lib/NLDM/asap7sc7p5t_DFF*_FAKE.lib {multi-bit flops, left out with flop clustering}
}

# Settings of config.mk that must keep the kit's value
set pinned {
    PLATFORM PROCESS LIB_MODEL PLATFORM_TCL TECH_LEF PLACE_SITE SET_RC_TCL RCX_RULES
    KLAYOUT_TECH_FILE KLAYOUT_DRC_FILE MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
    WC_TEMPERATURE TC_TEMPERATURE BC_TEMPERATURE WC_VOLTAGE TC_VOLTAGE BC_VOLTAGE ABC_LOAD_IN_FF
    PWR_NETS_VOLTAGES GND_NETS_VOLTAGES IR_DROP_LAYER GDS_ALLOW_EMPTY REMOVE_CELLS_FOR_LEC
}

# Files the set-up must write
set flavours {R L SL}
set required [concat $own [dict keys $rewritten] {
    rcx_patterns.rules drc/asap7.lydrc KLayout/asap7.lyt KLayout/asap7.lyp liberty_suppressions.tcl
    lef/asap7_tech_1x_201209.lef lib/fakeram_256x64.lib lib/fakeram_256x128.lib
}]
foreach flavour $flavours {
    lappend required lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef gds/asap7sc7p5t_28_${flavour}_220121a.gds
    foreach kind {latch clkgate adders} {
        lappend required yoSys/cells_${kind}_${flavour}.v
    }
    foreach corner {SS TT FF} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            lappend required lib/asap7sc7p5t_${kind}_${flavour}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend required lib/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
    }
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc files_under {root {prefix ""}} {
    set found {}
    set names [glob -nocomplain -tails -directory [file join $root $prefix] * .*]
    foreach name [lsort $names] {
        if {$name in {. ..}} continue
        set relative [string trimleft $prefix/$name /]
        set path [file join $root $relative]
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $root $relative]
        } elseif {[file isfile $path]} {
            lappend found $relative
        } else {
            fail "$relative: not a readable file (broken link?)"
        }
    }
    return $found
}

proc read_bytes {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return $data
}

proc same_bytes {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set one [open $first rb]
    set two [open $second rb]
    set same 1
    while {$same && ![eof $one]} {
        set same [expr {[read $one 1048576] eq [read $two 1048576]}]
    }
    close $one
    close $two
    return $same
}

# Lines between the common head and tail of two texts, as - and + lines
proc show_lines {old new} {
    set old [split $old \n]
    set new [split $new \n]
    set head 0
    while {$head < [llength $old] && $head < [llength $new] && [lindex $old $head] eq [lindex $new $head]} {
        incr head
    }
    set tail 0
    while {$tail < [llength $old] - $head && $tail < [llength $new] - $head
           && [lindex $old end-$tail] eq [lindex $new end-$tail]} {
        incr tail
    }
    foreach {mark lines} [list - $old + $new] {
        set changed [lrange $lines $head end-$tail]
        foreach line [lrange $changed 0 39] {
            puts [format "            %s %s" $mark $line]
        }
        if {[llength $changed] > 40} {
            puts [format "            %s ... %d more lines" $mark [expr {[llength $changed] - 40}]]
        }
    }
}

proc kit_name {relative} {
    if {[string match lib/* $relative]} {
        return lib/NLDM/[string range $relative 4 end]
    }
    if {$relative eq "make_tracks.tcl"} {
        return openRoad/make_tracks.tcl
    }
    return $relative
}

# Makefile settings, name to value
# Conditionals are not evaluated: the last assignment counts and += appends, which gives the
# kit's defaults for a block without flop clustering.
proc settings {text} {
    set values {}
    regsub -all {\\\n} $text " " text
    foreach line [split $text \n] {
        if {![regexp {^\s*(?:([\w.-]+):\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$} $line \
                  -> target name operator value]} continue
        if {$target ne ""} {
            set name "$name ($target)"
        }
        set value [regsub -all {\s+} $value " "]
        if {$operator eq "+=" && [dict exists $values $name]} {
            set value "[dict get $values $name] $value"
        }
        dict set values $name $value
    }
    return $values
}

proc wrapped {label names} {
    set line "            $label"
    foreach name $names {
        if {[string length "$line $name"] > 100} {
            puts $line
            set line "             "
        }
        append line " $name"
    }
    puts $line
}

proc shorten {text} {
    if {[string length $text] > 60} {
        return "[string range $text 0 56]..."
    }
    return $text
}

# Rewritten files
# Each check prints the changed lines, or on a failure the lines that differ from the expected rewrite.
proc check_sram {name old new} {
    set count [regsub -all -line {^(\s*)SYMMETRY X Y R90 ;$} $old {\1SYMMETRY Y ;} expected]
    if {$count != 1} {
        fail "$name: the kit's LEF has $count SYMMETRY X Y R90 statements, 1 expected"
        show_lines $old $new
    } elseif {$new ne $expected} {
        fail "$name: differs from the kit's LEF with SYMMETRY Y"
        show_lines $expected $new
    } else {
        show_lines $old $new
    }
}

proc check_tracks {name old new} {
    set kept {}
    foreach line [split $old \n] {
        if {[regexp {^make_tracks (\S+)} $line -> layer] && $layer ni {M1 M2 M3 M4 M5 M6 M7}} continue
        lappend kept $line
    }
    set expected [join $kept \n]
    if {$expected eq $old} {
        fail "$name: the kit has no tracks above M7 to remove"
    } elseif {$new ne $expected} {
        fail "$name: differs from the kit's tracks less those above M7"
        show_lines $expected $new
    } else {
        show_lines $old $new
    }
}

proc check_rc {name old new} {
    set number {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    if {[string first $old $new] != 0} {
        fail "$name: does not begin with the kit's setRC.tcl"
        show_lines $old $new
        return
    }
    set table [string range $new [string length $old] end]
    if {[string trim $table] eq ""} {
        fail "$name: no fitted table appended"
    }
    foreach line [split $table \n] {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        # No via line: set_layer_rc writes a cut's resistance into the database, where OpenRCX
        # reads it, so the table would reach into the extraction
        if {[regexp "^set_layer_rc -layer M\[1-7\] -resistance ($number) -capacitance ($number)\$" $line -> r c]
            || [regexp "^set_wire_rc -(?:signal|clock) -resistance ($number) -capacitance ($number)\$" $line -> r c]} {
            if {$r > 0} continue
        }
        fail "$name: appended line outside the table's form (M1 to M7 and the placement values, positive): $line"
    }
    show_lines $old $new
}

proc check_config {name old new} {
    set kit_values [settings $old]
    set our_values [settings $new]
    set changed {}
    set kit_only {}
    foreach setting [lsort [dict keys $kit_values]] {
        if {![dict exists $our_values $setting]} {
            lappend kit_only $setting
        } elseif {[dict get $kit_values $setting] ne [dict get $our_values $setting]} {
            lappend changed $setting
        }
    }
    set our_only [lsort [lmap setting [dict keys $our_values] {
        if {[dict exists $kit_values $setting]} continue
        set setting
    }]]
    foreach setting $::pinned {
        if {![dict exists $kit_values $setting] || ![dict exists $our_values $setting]} {
            fail "$name: $setting missing from the kit's or the flow's config.mk"
        } elseif {$setting in $changed} {
            fail "$name: $setting is \"[dict get $our_values $setting]\", the kit's is \"[dict get $kit_values $setting]\""
        }
    }
    wrapped "= kept:" $::pinned
    foreach setting $changed {
        if {$setting in $::pinned} continue
        puts "            ~ $setting: kit \"[shorten [dict get $kit_values $setting]]\""
        puts "              [string repeat { } [string length $setting]]  ours \"[shorten [dict get $our_values $setting]]\""
    }
    wrapped "- kit only:" $kit_only
    wrapped "+ ours only:" $our_only
}

# Platform files against their kit originals
set taken {}
set counts {own 0 unchanged 0 rewritten 0}
set present [files_under $platform]
foreach relative $present {
    set ours [file join $platform $relative]
    if {$relative in $own} {
        if {[catch {read_bytes $ours} text]} {
            fail "$relative: not readable"
            continue
        }
        set entries [llength [regexp -all -inline -line {^[A-Za-z]} $text]]
        set detail [expr {$entries == 1 ? "1 entry" : "$entries entries"}]
        if {$relative eq "GENERATED"} {
            set detail "generation note"
        }
        puts [format "%-9s %s (%s)" own $relative $detail]
        dict incr counts own
        continue
    }
    set original [kit_name $relative]
    set theirs [file join $kit $original]
    if {![file exists $theirs]} {
        fail "$relative: only in the platform, and not one of the flow's own files"
        continue
    }
    if {![file isfile $theirs] || ![file readable $theirs]} {
        fail "$relative: the kit's $original is not readable"
        continue
    }
    if {![file readable $ours]} {
        fail "$relative: not readable"
        continue
    }
    lappend taken $original
    set link ""
    if {[file type $theirs] eq "link"} {
        set target [file normalize [file join [file dirname $theirs] [file readlink $theirs]]]
        lappend taken [string range $target [string length $kit/] end]
        set link " (the kit's link to [file tail $target])"
    }

    if {[dict exists $rewritten $relative] && ![matches $identical $relative]} {
        puts [format "%-9s %s: %s" rewritten $relative [dict get $rewritten $relative]]
        set old [read_bytes $theirs]
        set new [read_bytes $ours]
        if {$new eq $old} {
            fail "$relative: identical to the kit, so the expected rewrite is missing"
        } else {
            switch -glob $relative {
                lef/fakeram_* {check_sram $relative $old $new}
                make_tracks.tcl {check_tracks $relative $old $new}
                setRC.tcl {check_rc $relative $old $new}
                config.mk {check_config $relative $old $new}
            }
        }
        dict incr counts rewritten
    } elseif {[same_bytes $ours $theirs]} {
        puts [format "%-9s %s%s" unchanged $relative $link]
        dict incr counts unchanged
    } else {
        fail "$relative: differs from the kit's $original"
        if {![string match *.gz $relative] && ![string match *.gds $relative]} {
            show_lines [read_bytes $theirs] [read_bytes $ours]
        }
    }
}
foreach relative $required {
    if {$relative ni $present} {
        fail "$relative: missing from the platform"
    }
}

# Kit files not taken
set left {}
set reported [lmap relative $required {
    if {$relative in $present} continue
    kit_name $relative
}]
foreach original [files_under $kit] {
    if {$original in $taken || $original in $reported} continue
    set reason ""
    foreach {pattern why} $omitted {
        if {[string match $pattern $original]} {
            dict lappend left $pattern $original
            set reason $why
            break
        }
    }
    if {$reason eq ""} {
        fail "$original: kit file neither taken nor explained"
    }
}
set not_taken 0
foreach {pattern why} $omitted {
    if {[dict exists $left $pattern]} {
        set number [llength [dict get $left $pattern]]
        incr not_taken $number
        puts [format "%-9s %s: %d file%s, %s" "not taken" $pattern $number [expr {$number == 1 ? "" : "s"}] $why]
    }
}

# Cell lists against the copied cell LEFs
proc list_entries {path} {
    if {[catch {read_bytes $path} text]} {
        return {}
    }
    return [lmap line [split $text \n] {
        if {![regexp {^[A-Za-z]} $line]} continue
        lindex $line 0
    }]
}

set cells {}
foreach flavour $flavours {
    set path $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    if {[catch {read_bytes $path} text]} continue
    dict set cells $flavour [lmap {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {set name}]
}
if {[dict size $cells] == [llength $flavours]} {
    set all_cells [concat {*}[dict values $cells]]
    set before $failures
    foreach list {clock_cells.txt hold_buffers.txt tie_cells.txt tap_cells.txt fill_cells.txt} {
        set entries [list_entries $platform/$list]
        if {[llength $entries] == 0} {
            fail "$list: no entries"
        }
        foreach entry $entries {
            foreach flavour $flavours {
                if {"$entry$flavour" ni [dict get $cells $flavour]} {
                    fail "$list: $entry$flavour is not a cell of the $flavour LEF"
                }
            }
        }
    }

    # A pattern that matches no cell bars nothing, which would loosen the list unnoticed
    set barred [list_entries $platform/dont_use.txt]
    foreach pattern $barred {
        if {[lsearch -glob $all_cells $pattern] < 0} {
            fail "dont_use.txt: $pattern matches no cell"
        }
    }
    if {$failures == $before} {
        puts "cells     every entry of the clock, hold, tie, tap and fill lists is a cell in each of the\
            [join $flavours {, }] LEFs, and every dont-use pattern matches a cell"
    }

    # Every cell the kit bars must stay barred, apart from fillers, which only filler insertion places
    set kit_barred {}
    if {![catch {read_bytes $kit/config.mk} text] && [dict exists [settings $text] DONT_USE_CELLS]} {
        set kit_barred [dict get [settings $text] DONT_USE_CELLS]
    }
    if {[llength $kit_barred] == 0} {
        fail "config.mk: no DONT_USE_CELLS in the kit's config.mk"
    }
    set fillers [list_entries $platform/fill_cells.txt]
    set covered 0
    set filler_count 0
    set extra 0
    foreach flavour $flavours {
        foreach cell [dict get $cells $flavour] {
            set barred_here [matches $barred $cell]
            if {[matches $kit_barred $cell]} {
                if {$barred_here} {
                    incr covered
                } elseif {[string range $cell 0 end-[string length $flavour]] in $fillers} {
                    incr filler_count
                } else {
                    fail "dont_use.txt: $cell is barred by the kit ([join $kit_barred { }]) but not here"
                }
            } elseif {$barred_here} {
                incr extra
            }
        }
    }
    puts "dont-use  dont_use.txt bars $covered of the [expr {$covered + $filler_count}] cells that the kit bars\
        (the other $filler_count are fillers) and $extra more"
} else {
    fail "cell lists not checked: a cell LEF is missing or unreadable"
}

set summary "[dict get $counts unchanged] unchanged, [dict get $counts rewritten] rewritten,\
    [dict get $counts own] own, $not_taken kit files not taken"
if {$failures > 0} {
    puts "FAIL platform_diff: $failures unexplained difference[expr {$failures == 1 ? "" : "s"}] ($summary)"
    exit 1
}
puts "PASS platform_diff: every difference is expected ($summary)"
