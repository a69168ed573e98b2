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
