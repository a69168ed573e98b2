# Clock tree preparation, ahead of clock_tree_synthesis

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Clock gates' pre-tree latency
# The SDC sets an estimate on each gate's clock pins until the tree is built. It would also
# apply to the propagated clocks from here on, so it comes off before the tree.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_clock_latency [get_pins -of_objects $clock_gates -filter "name == CLK"]
unset_clock_latency [get_pins -of_objects $clock_gates -filter "name == GCLK"]
puts "clock_tree: pre-tree latency removed from [llength $clock_gates] clock gates"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]

# SRAM access gates
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers they talk to. Each SRAM's access gate comes off core_clk now and joins the register
# tree afterwards, beside its SRAM.
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram_net [[$inst findITerm clk] getNet]
    set driver [expr {$sram_net eq "NULL" ? "NULL" : [$sram_net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock_tree: the clk pin of [$inst getName] is not driven by a clock gate"
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[$gate_clock getNet] ne $core_net} {
        error "clock_tree: the access gate of [$inst getName] is not on core_clk"
    }
    $gate_clock disconnect
    incr sram_count
}
puts "clock_tree: $sram_count SRAM access gates taken off core_clk"

