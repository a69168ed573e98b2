# celery_hsum functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ctl_clk -period 2500 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]

# Test inputs
# Functional mode holds test_mode and scan_en low. The flow reads this file with CELERY_FLOW_SDC
# set and leaves scan_en free, so that the scan shift paths get hold repair as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CELERY_FLOW_SDC)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs and checks get 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# AXI master on core_clk
set core_edge [at_mean_arrival core_clk]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 650 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 650 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# Command and candidate streams on ctl_clk
set ctl_edge [at_mean_arrival ctl_clk]
set stream_inputs [get_ports {cmd_valid cmd_data[*] cand_ready}]
set stream_outputs [get_ports {cmd_ready cand_valid cand_data[*]}]
set_input_delay {*}$ctl_edge -max 1100 $stream_inputs
set_input_delay {*}$ctl_edge -min 0 $stream_inputs
set_output_delay {*}$ctl_edge -max 1200 $stream_outputs
set_output_delay {*}$ctl_edge -min 0 $stream_outputs

# Scan ports idle in this mode
# Each scan_in is timed against the clock of the first flop on its chain. The chain that holds
# the ctl_clk flops starts with them, and against core_clk its scan_in would be a crossing with
# half a core_clk cycle to the next ctl_clk edge. Before the chains are stitched every scan_in
# counts as core_clk.
set ctl_registers {}
foreach cell [all_registers -clock ctl_clk -cells] {
    dict set ctl_registers [get_full_name $cell] 1
}
foreach port [get_ports {scan_in[*]}] {
    set edge $core_edge
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        if {[dict exists $ctl_registers [get_full_name $cell]]} {
            set edge $ctl_edge
        }
    }
    set_input_delay {*}$edge -max 500 $port
    set_input_delay {*}$edge -min 0 $port
}
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
# In the flow, scan_en is a quasi-static input that settles well within a core_clk period in
# either domain, so it is bounded to 1.0 ns like a crossing but keeps its hold check.
if {[info exists ::env(CELERY_FLOW_SDC)]} {
    set_input_delay {*}$core_edge 0 [get_ports scan_en]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
}

# Resets
# Both resets assert asynchronously into both domains and are released through synchronizers,
# so each port is bounded like a crossing: 1.0 ns to every register, with no hold check.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ctl_edge 0 [get_ports ctl_rst_n]
set reset_ports [get_ports {core_rst_n ctl_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Gray pointers and handshake levels enter the other domain through a two-flop synchronizer
# and may change at any time against its clock. Bound them to 1.0 ns and drop the hold check.
set synchronizer_inputs [get_pins -hierarchical *_sync*meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# A FIFO word is stable for at least two read clocks before the synchronized write pointer
# shows it, so its path into the read domain is bounded to 1.0 ns like a pointer, with no hold check.
set command_words [get_cells -hierarchical commands*gen_entry*word*]
set candidate_words [get_cells -hierarchical candidates*gen_entry*word*]
set_max_delay 1000 -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
set_false_path -hold -from $command_words -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $candidate_words -to [get_clocks ctl_clk]
set_false_path -hold -from $candidate_words -to [get_clocks ctl_clk]

# Clock gates before the tree (flow only)
# Ideal clocks give a clock gate's clock pin the arrival of the registers behind it, but the tree
# reaches the gate ahead of them by the gated branch's own insertion delay. With the 5% derates
# (late at the launching registers, early at the gate) a gate enable's check saw its clock 141.3
# ps ahead of the stream budgets' reference register at SS in run R10 (142 ps in run R08), and
# the median core_clk gate sits 112 ps ahead of the core_clk register mean before derates, about
# 144 ps with them (run R08, placement parasitics). Until the tree is built the flow times each
# gate's enable against a clock 140 ps early, so that synthesis and placement see what the tree
# will cost it; the registers behind the gate keep the ideal arrival. The tree stage removes both
# settings before it reads this file again.
if {[info exists ::env(CELERY_FLOW_SDC)] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_clock_latency -140 [get_pins -of_objects $clock_gates -filter "name == CLK"]
    set_clock_latency 0 [get_pins -of_objects $clock_gates -filter "name == GCLK"]

    # An SRAM's access gate hangs from the register tree beside its SRAM, not at the head of a
    # gated branch. After the tree, a spectrum SRAM's gate sat 98 ps ahead of the gated
    # registers that drive its enable (run R20).
    set access_gates [get_cells -hierarchical *access_gate*]
    set_clock_latency -100 [get_pins -of_objects $access_gates -filter "name == CLK"]
}
