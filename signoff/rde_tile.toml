include = "signoff/rde_tile.limits.toml"
design = "designs/rde_tile.json"

[files]
synth = "build/rde_tile/synth/synth.v"
def = "build/rde_tile/layout/final.def"
gds = "build/rde_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rde_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rde_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
