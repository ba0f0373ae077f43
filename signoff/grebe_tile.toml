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

# port budgets, derived in the constraints document
[[timing.port]]
name = "rd_data_*"
modes = ["func"]
input_ns = [0.1, 0.24]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rd_data_*"
modes = ["shift"]
input_pct = [1, 24]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 67]
output_pct = [0, 67]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
