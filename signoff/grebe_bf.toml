include = "signoff/grebe_bf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/grebe_bf/synth/synth.v"
def = "build/grebe_bf/final/grebe_bf.def"
gds = "build/grebe_bf/final/grebe_bf.gds"

[[mode]]
name = "func"
sdc = ["constraints/grebe_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grebe_bf.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "grebe_tile"
lef = "build/grebe_tile/views/grebe_tile.lef"
gds = "build/grebe_tile/final/grebe_tile.gds"
lib = { slow = "build/grebe_tile/views/arcs/grebe_tile_slow.lib", fast = "build/grebe_tile/views/arcs/grebe_tile_fast.lib", typical = "build/grebe_tile/views/arcs/grebe_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, each chain a top segment ahead of a tile chain; the tiles' scan inputs therefore come from the last flop of a segment rather than from scan_in, and carry no function while scan_en is low, so the comparison holds scan data at 0; the shift path is simulated by the project's scan shift check"
