include = "signoff/celery_hsum.limits.toml"
design = "design.json"
patience = 4

# The final database is the ECO variant's, which starts from the routed base variant
[vars]
final = "6_final"
variant = "eco"

[files]
synth = "build/flow/results/asap7/celery_hsum/base/1_2_yosys.v"
odb = "build/flow/results/asap7/celery_hsum/$variant/$final.odb"
gds = "build/flow/results/asap7/celery_hsum/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celery_hsum.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celery_hsum.shift.sdc"]

# Port budgets the specification leaves to the project: half a core_clk cycle for the idle scan
# ports in func, and the tester's 2 ns of the 10 ns shift period at every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power bumps as the integration notes assume them: a 50 um checkerboard from 25 um inside the
# core origin. Each bump feeds the four M9 straps of its net within 10 um of its centre, at its
# centre and 5 um above and below.
[power]
sources.VDD = [["M9", 18.41, 22.16], ["M9", 18.41, 27.16], ["M9", 18.41, 32.16], ["M9", 23.41, 22.16], ["M9", 23.41, 27.16], ["M9", 23.41, 32.16],
  ["M9", 28.41, 22.16], ["M9", 28.41, 27.16], ["M9", 28.41, 32.16], ["M9", 33.41, 22.16], ["M9", 33.41, 27.16], ["M9", 33.41, 32.16],
  ["M9", 118.41, 22.16], ["M9", 118.41, 27.16], ["M9", 118.41, 32.16], ["M9", 123.41, 22.16], ["M9", 123.41, 27.16], ["M9", 123.41, 32.16],
  ["M9", 128.41, 22.16], ["M9", 128.41, 27.16], ["M9", 128.41, 32.16], ["M9", 133.41, 22.16], ["M9", 133.41, 27.16], ["M9", 133.41, 32.16],
  ["M9", 218.41, 22.16], ["M9", 218.41, 27.16], ["M9", 218.41, 32.16], ["M9", 223.41, 22.16], ["M9", 223.41, 27.16], ["M9", 223.41, 32.16],
  ["M9", 228.41, 22.16], ["M9", 228.41, 27.16], ["M9", 228.41, 32.16], ["M9", 233.41, 22.16], ["M9", 233.41, 27.16], ["M9", 233.41, 32.16],
  ["M9", 68.41, 72.16], ["M9", 68.41, 77.16], ["M9", 68.41, 82.16], ["M9", 73.41, 72.16], ["M9", 73.41, 77.16], ["M9", 73.41, 82.16],
  ["M9", 78.41, 72.16], ["M9", 78.41, 77.16], ["M9", 78.41, 82.16], ["M9", 83.41, 72.16], ["M9", 83.41, 77.16], ["M9", 83.41, 82.16],
  ["M9", 168.41, 72.16], ["M9", 168.41, 77.16], ["M9", 168.41, 82.16], ["M9", 173.41, 72.16], ["M9", 173.41, 77.16], ["M9", 173.41, 82.16],
  ["M9", 178.41, 72.16], ["M9", 178.41, 77.16], ["M9", 178.41, 82.16], ["M9", 183.41, 72.16], ["M9", 183.41, 77.16], ["M9", 183.41, 82.16],
  ["M9", 18.41, 122.16], ["M9", 18.41, 127.16], ["M9", 18.41, 132.16], ["M9", 23.41, 122.16], ["M9", 23.41, 127.16], ["M9", 23.41, 132.16],
  ["M9", 28.41, 122.16], ["M9", 28.41, 127.16], ["M9", 28.41, 132.16], ["M9", 33.41, 122.16], ["M9", 33.41, 127.16], ["M9", 33.41, 132.16],
  ["M9", 118.41, 122.16], ["M9", 118.41, 127.16], ["M9", 118.41, 132.16], ["M9", 123.41, 122.16], ["M9", 123.41, 127.16], ["M9", 123.41, 132.16],
  ["M9", 128.41, 122.16], ["M9", 128.41, 127.16], ["M9", 128.41, 132.16], ["M9", 133.41, 122.16], ["M9", 133.41, 127.16], ["M9", 133.41, 132.16],
  ["M9", 218.41, 122.16], ["M9", 218.41, 127.16], ["M9", 218.41, 132.16], ["M9", 223.41, 122.16], ["M9", 223.41, 127.16], ["M9", 223.41, 132.16],
  ["M9", 228.41, 122.16], ["M9", 228.41, 127.16], ["M9", 228.41, 132.16], ["M9", 233.41, 122.16], ["M9", 233.41, 127.16], ["M9", 233.41, 132.16]]
sources.VSS = [["M9", 70.91, 22.16], ["M9", 70.91, 27.16], ["M9", 70.91, 32.16], ["M9", 75.91, 22.16], ["M9", 75.91, 27.16], ["M9", 75.91, 32.16],
  ["M9", 80.91, 22.16], ["M9", 80.91, 27.16], ["M9", 80.91, 32.16], ["M9", 85.91, 22.16], ["M9", 85.91, 27.16], ["M9", 85.91, 32.16],
  ["M9", 170.91, 22.16], ["M9", 170.91, 27.16], ["M9", 170.91, 32.16], ["M9", 175.91, 22.16], ["M9", 175.91, 27.16], ["M9", 175.91, 32.16],
  ["M9", 180.91, 22.16], ["M9", 180.91, 27.16], ["M9", 180.91, 32.16], ["M9", 185.91, 22.16], ["M9", 185.91, 27.16], ["M9", 185.91, 32.16],
  ["M9", 20.91, 72.16], ["M9", 20.91, 77.16], ["M9", 20.91, 82.16], ["M9", 25.91, 72.16], ["M9", 25.91, 77.16], ["M9", 25.91, 82.16],
  ["M9", 30.91, 72.16], ["M9", 30.91, 77.16], ["M9", 30.91, 82.16], ["M9", 35.91, 72.16], ["M9", 35.91, 77.16], ["M9", 35.91, 82.16],
  ["M9", 120.91, 72.16], ["M9", 120.91, 77.16], ["M9", 120.91, 82.16], ["M9", 125.91, 72.16], ["M9", 125.91, 77.16], ["M9", 125.91, 82.16],
  ["M9", 130.91, 72.16], ["M9", 130.91, 77.16], ["M9", 130.91, 82.16], ["M9", 135.91, 72.16], ["M9", 135.91, 77.16], ["M9", 135.91, 82.16],
  ["M9", 220.91, 72.16], ["M9", 220.91, 77.16], ["M9", 220.91, 82.16], ["M9", 225.91, 72.16], ["M9", 225.91, 77.16], ["M9", 225.91, 82.16],
  ["M9", 230.91, 72.16], ["M9", 230.91, 77.16], ["M9", 230.91, 82.16], ["M9", 235.91, 72.16], ["M9", 235.91, 77.16], ["M9", 235.91, 82.16],
  ["M9", 70.91, 122.16], ["M9", 70.91, 127.16], ["M9", 70.91, 132.16], ["M9", 75.91, 122.16], ["M9", 75.91, 127.16], ["M9", 75.91, 132.16],
  ["M9", 80.91, 122.16], ["M9", 80.91, 127.16], ["M9", 80.91, 132.16], ["M9", 85.91, 122.16], ["M9", 85.91, 127.16], ["M9", 85.91, 132.16],
  ["M9", 170.91, 122.16], ["M9", 170.91, 127.16], ["M9", 170.91, 132.16], ["M9", 175.91, 122.16], ["M9", 175.91, 127.16], ["M9", 175.91, 132.16],
  ["M9", 180.91, 122.16], ["M9", 180.91, 127.16], ["M9", 180.91, 132.16], ["M9", 185.91, 122.16], ["M9", 185.91, 127.16], ["M9", 185.91, 132.16]]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the ctl_clk flops to core_clk flops"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos[0]", "m_axi_arqos[1]", "m_axi_arqos[2]",
  "m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos",
  "m_axi_wstrb", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "fixed AXI attributes: one ID, 32-byte INCR beats with every strobe set, normal non-secure access; reads start on a beat and are at most 16 beats long; ARQOS bits 2 to 0 stay 0 and bit 3 carries the job kind"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_bid", "m_axi_rlast"]
reason = "one ID with responses in order, so the IDs carry nothing, and the read tag FIFO counts the beats of each burst instead of reading rlast"

# Clock-domain crossings, in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["candidates.fifo.read_gray", "candidates.fifo.read_pointer[3]", "candidates.fifo.write_gray",
  "candidates.fifo.write_pointer[3]", "commands.fifo.read_gray", "commands.fifo.read_pointer[3]",
  "commands.fifo.write_gray", "commands.fifo.write_pointer[3]", "jobs.core_drain_busy", "resets.ctl_port_open",
  "resets.stream_running"]
reason = "FIFO pointers cross in Gray code, one bit changing per update (synthesis merges the Gray MSB with the binary pointer's top bit); the ports-open, stream-running and drain-busy levels are held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["commands.fifo.gen_entry[*].word"]
to = ["parser.gen_entry[*].gen_word[*].word_value", "parser.header", "parser.payload_bad", "parser.t*",
  "parser.template_high", "parser.template_low"]
reason = "a command FIFO word is read in core_clk only after the synchronized write pointer shows it, and it stays unchanged until the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["candidates.fifo.gen_entry[*].word"]
to = ["candidates.cand_data"]
reason = "a candidate FIFO word is read in ctl_clk only after the synchronized write pointer shows it, and it stays unchanged until the read pointer has passed it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ctl_rst_n"]
to = ["resets.ctl_own_sync.meta", "resets.ctl_own_sync.stable", "resets.core_ctl_sync.meta"]
reason = "ctl_rst_n asserts asynchronously and is released through the ctl_clk reset synchronizer; core_clk sees its level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["resets.core_own_sync.meta", "resets.core_own_sync.stable", "resets.ctl_core_sync.meta"]
reason = "core_rst_n asserts asynchronously and is released through the core_clk reset synchronizer; ctl_clk sees its level through a two-flop synchronizer"

# Scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from ctl_clk flops to core_clk flops; in shift both clocks come from one tester clock in phase, and the latch holds the last ctl_clk bit for half a cycle"

# Power at TT on the workload run, SRAMs included
[[goal]]
figure = "power_mw"
max = 90.0

# Faults
[[fault]]
patch = "tests/cases/faults/arqos_zero.patch"
fails = "bench"
