# ECO 1: m_axi_arqos[3] from a spare flop beside the AR port registers, in metal alone
#
# The register loads the sequencer's job kind with the AR request:
#   next = !rst && (ar_load ? harm : arqos)
# Its D input is AND2(OAI22(QN, ar_load, hold, harm_n), not_reset), where hold = !ar_load is
# the NOR2 of the arvalid register's QN and the buffered arready, and harm_n is the job-kind
# register's QN. An inverter turns the spare flop's QN into the port, and a second one makes
# ar_load from hold. Every cell comes from one spare group, and no cell is added, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_input.odb 6_eco1_input.sdc
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc single_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Register name from the resynthesized netlist, where the AXI master is instance axi
set synth_netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set register_name ""
foreach line [split [read $synth_netlist] "\n"] {
    if {[regexp {^\s*DFF\S*\s+\\(m_axi_arqos\[3\]\S*)\s} $line match name]} {
        set register_name axi/$name
    }
}
close $synth_netlist
if {$register_name eq ""} {
    error "eco1: the resynthesized netlist has no register for m_axi_arqos\[3\]"
}
puts "eco1: register name $register_name"

# Port and the tie cell that drives it in release 1.1
set port_net [$block findNet {m_axi_arqos[3]}]
set port [$block findBTerm {m_axi_arqos[3]}]
set port_box [$port getBBox]
set port_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set tie_iterms [$port_net getITerms]
if {[llength $tie_iterms] != 1 || ![string match TIELO* [[[[lindex $tie_iterms 0] getInst] getMaster] getName]]} {
    error "eco1: m_axi_arqos\[3\] is not driven by a tie cell alone"
}
set tie_iterm [lindex $tie_iterms 0]

# Spare group nearest the port with the cells still unused
# A spare cell is unused while its inputs sit on its group's tie nets and its output is open.
set roles {flop_0 inv_0 inv_1 oai22_0 and_0 buf_0}
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
            return 0
        }
    }
    return 1
}
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_flop_0$} [$inst getName] match group]} continue
    set free 1
    foreach role $roles {
        set spare [$block findInst ${group}_$role]
        if {$spare eq "NULL" || ![unused $spare]} {
            set free 0
        }
    }
    if {!$free} continue
    set gap [distance [center $inst] $port_xy]
    if {$best eq "" || $gap < $best_gap} {
        set best $group
        set best_gap $gap
    }
}
if {$best eq ""} {
    error "eco1: no spare group has the cells free"
}
foreach role $roles {
    set cell($role) [$block findInst ${best}_$role]
}
puts [format "eco1: spare group %s, flop %.1f um from the port" $best [expr {$best_gap / 1000.0}]]

# AR port register nearest the spare flop, for its leaf clock and its reset term
set nearest ""
foreach inst [$block getInsts] {
    if {![string match {axi/m_axi_araddr*} [$inst getName]]} continue
    set gap [distance [center $inst] [center $cell(flop_0)]]
    if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $inst
        set nearest_gap $gap
    }
}
set clock_net [single_net $nearest CLK]
puts "eco1: leaf clock [$clock_net getName] from [$nearest getName]"

# Synthesis builds each AR register's D as OA21(hold term, load term, not_reset)
set d_driver ""
foreach iterm [[single_net $nearest D] getITerms] {
    if {[$iterm isOutputSignal]} {
        set d_driver [$iterm getInst]
    }
}
if {$d_driver eq "" || ![string match OA21* [[$d_driver getMaster] getName]]} {
    error "eco1: [$nearest getName]/D is not driven by an OA21"
}
set not_reset_net [single_net $d_driver B]

# hold: NOR2 of the arvalid register's QN and the buffered arready
set arvalid [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {axi/m_axi_arvalid*}] 0]
set arvalid_n [single_net [$block findInst $arvalid] QN]
set arready_net [$block findNet m_axi_arready]
set arready_buffered ""
foreach iterm [$arready_net getITerms] {
    if {[$iterm isInputSignal]} {
        set arready_buffered [single_net [$iterm getInst] Y]
    }
}
set hold_net ""
foreach iterm [$arvalid_n getITerms] {
    set inst [$iterm getInst]
    if {![string match NOR2* [[$inst getMaster] getName]]} continue
    set inputs [list [[single_net $inst A] getName] [[single_net $inst B] getName]]
    if {[$arready_buffered getName] in $inputs} {
        set hold_net [single_net $inst Y]
    }
}
if {$hold_net eq ""} {
    error "eco1: no NOR2 of arvalid's QN and arready"
}

# hold reaches the new register through the AR registers' own hold buffer and the group's
# buffer. Straight from the NOR2, the arready input missed hold by 6.1 ps at FF (run R17).
set hold_buffered ""
foreach iterm [$hold_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {(^|/)hold\d+$} [$inst getName]]} {
        set hold_buffered [single_net $inst Y]
    }
}
if {$hold_buffered eq ""} {
    error "eco1: [$hold_net getName] has no hold buffer"
}

# Job kind: the sequencer's harm_q register
set harm [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] {$inst getName}] {jobs/harm_q*}] 0]
set harm_n_net [single_net [$block findInst $harm] QN]
puts "eco1: hold [$hold_net getName] after [$hold_buffered getName], not_reset [$not_reset_net getName], harm_n [$harm_n_net getName]"

# Incremental routing starts before the netlist changes
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# New nets and connections
set touched [dict create]
foreach net [list $port_net $clock_net $hold_buffered $not_reset_net $harm_n_net] {
    dict set touched [$net getName] $net
}
foreach role $roles {
    foreach iterm [$cell($role) getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name {eco1_hold eco1_arqos_n eco1_ar_load eco1_arqos_select eco1_arqos_next} {
    set new($name) [odb::dbNet_create $block $name]
    dict set touched $name $new($name)
}

# Spare cells and their tie nets are dont_touch, which bars any change of their connections
set tie_nets [list [$block findNet ${best}_low_0] [$block findNet ${best}_low_1]]
foreach role $roles {
    $cell($role) setDoNotTouch false
}
foreach net $tie_nets {
    $net setDoNotTouch false
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

$tie_iterm disconnect
attach $cell(flop_0) CLK $clock_net
attach $cell(flop_0) D $new(eco1_arqos_next)
attach $cell(flop_0) QN $new(eco1_arqos_n)
attach $cell(inv_0) A $new(eco1_arqos_n)
attach $cell(inv_0) Y $port_net
attach $cell(buf_0) A $hold_buffered
attach $cell(buf_0) Y $new(eco1_hold)
attach $cell(inv_1) A $new(eco1_hold)
attach $cell(inv_1) Y $new(eco1_ar_load)
attach $cell(oai22_0) A1 $new(eco1_arqos_n)
attach $cell(oai22_0) A2 $new(eco1_ar_load)
attach $cell(oai22_0) B1 $new(eco1_hold)
attach $cell(oai22_0) B2 $harm_n_net
attach $cell(oai22_0) Y $new(eco1_arqos_select)
attach $cell(and_0) A $new(eco1_arqos_select)
attach $cell(and_0) B $not_reset_net
attach $cell(and_0) Y $new(eco1_arqos_next)

# The spare flop takes the register's name so that equivalence pairs it
$cell(flop_0) rename [string map {[ \\[ ] \\]} $register_name]
foreach net $tie_nets {
    $net setDoNotTouch true
}

# Wires of every touched net are rebuilt
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1

if {[catch {check_placement -verbose} message]} {
    write_db $::env(RESULTS_DIR)/6_eco1_failed.odb
    error "eco1: placement check failed, database in 6_eco1_failed.odb: $message"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
