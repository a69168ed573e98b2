# Scan flop swap
# Every positive-edge flop becomes its scan twin of the same drive and flavour, with SE on
# scan_en. SI stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops replaced by scan flops"

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "scan_swap: flops without a scan twin: [lrange $left 0 9]"
}
