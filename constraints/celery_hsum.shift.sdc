# celery_hsum scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]

# Test inputs
# Shift mode holds test_mode and scan_en high: the reset synchronizers are bypassed and every
# scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains and the core_clk ports
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axi_* scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {m_axi_* scan_out[*]} -filter "direction == output"]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Stream ports
set ctl_edge [at_mean_arrival ctl_clk]
set stream_inputs [get_ports {cmd_valid cmd_data[*] cand_ready}]
set stream_outputs [get_ports {cmd_ready cand_valid cand_data[*]}]
set_input_delay {*}$ctl_edge -max 2000 $stream_inputs
set_input_delay {*}$ctl_edge -min 0 $stream_inputs
set_output_delay {*}$ctl_edge -max 2000 $stream_outputs
set_output_delay {*}$ctl_edge -min 0 $stream_outputs

# Resets
# The reset synchronizers are bypassed in this mode and the tester holds both resets inactive
# for the whole shift, so they are constants here.
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n}]

# Clock domain crossings
# Gray pointers and handshake levels enter the other domain through a two-flop synchronizer.
# The functional data pins are not used while shifting, so they keep the functional bound.
set synchronizer_inputs [get_pins -hierarchical *_sync*meta*/D]
set_max_delay 1000 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# FIFO words reach the other domain only through its read multiplexer, as in functional mode
set command_words [get_cells -hierarchical commands*gen_entry*word*]
set candidate_words [get_cells -hierarchical candidates*gen_entry*word*]
set_max_delay 1000 -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
set_false_path -hold -from $command_words -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $candidate_words -to [get_clocks ctl_clk]
set_false_path -hold -from $candidate_words -to [get_clocks ctl_clk]
