include = "signoff/grebe_tile.limits.toml"
design = "designs/grebe_tile.json"

[files]
synth = "build/grebe_tile/synth/synth.v"
def = "build/grebe_tile/final/grebe_tile.def"
gds = "build/grebe_tile/final/grebe_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/grebe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grebe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
