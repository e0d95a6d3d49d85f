# Oahu-MLSE sign-off configuration

include = "signoff/oahu_mlse.limits.toml"
design = "design.json"

# The build folder; make passes its own with -D build=...
[vars]
build = "build"

[files]
synth = "$build/synth/oahu_mlse.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Kit macro with a model that writes whole words
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"
