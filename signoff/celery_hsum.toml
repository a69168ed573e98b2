include = "signoff/celery_hsum.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/celery_hsum/base/1_synth.v"
odb = "build/flow/results/asap7/celery_hsum/base/6_final.odb"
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
