include = ["signoff/ubr.limits.toml", "signoff/ubr.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ubr.v"
odb = "build/flow/final/ubr.odb"
gds = "build/flow/final/ubr.gds"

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

[[allow]]
what = "constant_output"
names = ["e_rpt_data[0]", "e_rpt_data[63]"]
reason = "report word bit 0 is reserved as 0, and bit 63 is the top bit of the code, whose values are 0 to 5 (interface document, East words, Report)"
