# Release 1.4: the functional change on release 1.3's final database, with
# the specification's locked limits
include = ["signoff/ubr.limits.toml", "signoff/ubr.power.toml"]
name = "ubr_eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/ubr.v"
odb = "build/eco/final/ubr.odb"
gds = "build/eco/final/ubr.gds"

[frozen]
start = "build/flow/final/ubr.odb"
# the fillers that the new cells replace are not held: the placement item
# counts no filler, so an except list of them matches nothing
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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

# each fault is planted in rtl/ or tb/, and the patched copies are made
# again from the faulted sources
[[fault]]
patch = "tests/faults/ready_waits_for_valid.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/integrator_stage_ignores_ready.patch"
build = "make eco-sources"
fails = "bench"

# the change's own targets: at most eight cells for the function, and no
# start cell moved, resized or removed
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
