include = ["signoff/ubr.limits.toml", "signoff/ubr.power.toml"]
design = "design.json"
patience = 4

# the hand-off folder: make passes its own with -D handoff
[vars]
handoff = "build/flow/final"

[files]
synth = "build/flow/synth/ubr.v"
odb = "$handoff/ubr.odb"
gds = "$handoff/ubr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ubr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the sixteen chains are stitched after synthesis"

[[fault]]
patch = "tests/faults/ready_waits_for_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/integrator_stage_ignores_ready.patch"
fails = "bench"
