# Pin regions
# AXI faces the NoC on the north edge: AR, AW and B west of centre, R data around core_clk at
# the centre, W data east. The streams, ctl_clk, resets and test ports use the west edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {args} {
    set names {}
    foreach port [get_ports {*}$args] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc edge_span {edge from to length} {
    return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# North edge
set_io_pin_constraint -region [edge_span top 0.02 0.30 $width] \
    -pin_names [port_names {m_axi_ar* m_axi_aw* m_axi_b*}]
set read_west {}
set read_east {}
foreach name [port_names m_axi_r*] {
    if {[regexp {^m_axi_rdata\[(\d+)\]$} $name -> bit] && $bit >= 128} {
        lappend read_east $name
    } else {
        lappend read_west $name
    }
}
set_io_pin_constraint -region [edge_span top 0.31 0.49 $width] -pin_names $read_west
set_io_pin_constraint -region [edge_span top 0.495 0.505 $width] -pin_names [port_names core_clk]
set_io_pin_constraint -region [edge_span top 0.51 0.69 $width] -pin_names $read_east
set_io_pin_constraint -region [edge_span top 0.70 0.98 $width] \
    -pin_names [port_names {m_axi_w*}]

# West edge, from north to south
set_io_pin_constraint -region [edge_span left 0.55 0.90 $height] -pin_names [port_names {cmd_*}]
set_io_pin_constraint -region [edge_span left 0.50 0.54 $height] -pin_names [port_names {ctl_clk core_rst_n ctl_rst_n}]
set_io_pin_constraint -region [edge_span left 0.15 0.49 $height] -pin_names [port_names {cand_*}]
set_io_pin_constraint -region [edge_span left 0.02 0.14 $height] -pin_names [port_names {test_mode scan_*}]
