include = "signoff/celery_hsum.limits.toml"
design = "design.json"
patience = 4

[vars]
final = "6_final"

[files]
synth = "build/flow/results/asap7/celery_hsum/base/1_2_yosys.v"
odb = "build/flow/results/asap7/celery_hsum/base/$final.odb"
gds = "build/flow/results/asap7/celery_hsum/base/6_final.gds"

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
