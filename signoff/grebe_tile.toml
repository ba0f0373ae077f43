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

# the two top bits of each lane's 16-bit field in the read words
[[allow]]
what = "unread_input"
names = [
  "rd_data_even[14]", "rd_data_even[15]", "rd_data_even[30]", "rd_data_even[31]", "rd_data_even[46]", "rd_data_even[47]",
  "rd_data_even[62]", "rd_data_even[63]", "rd_data_even[78]", "rd_data_even[79]", "rd_data_even[94]", "rd_data_even[95]",
  "rd_data_even[110]", "rd_data_even[111]", "rd_data_even[126]", "rd_data_even[127]", "rd_data_even[142]", "rd_data_even[143]",
  "rd_data_even[158]", "rd_data_even[159]", "rd_data_even[174]", "rd_data_even[175]", "rd_data_even[190]", "rd_data_even[191]",
  "rd_data_even[206]", "rd_data_even[207]", "rd_data_even[222]", "rd_data_even[223]", "rd_data_even[238]", "rd_data_even[239]",
  "rd_data_even[254]", "rd_data_even[255]", "rd_data_odd[14]", "rd_data_odd[15]", "rd_data_odd[30]", "rd_data_odd[31]",
  "rd_data_odd[46]", "rd_data_odd[47]", "rd_data_odd[62]", "rd_data_odd[63]", "rd_data_odd[78]", "rd_data_odd[79]",
  "rd_data_odd[94]", "rd_data_odd[95]", "rd_data_odd[110]", "rd_data_odd[111]", "rd_data_odd[126]", "rd_data_odd[127]",
  "rd_data_odd[142]", "rd_data_odd[143]", "rd_data_odd[158]", "rd_data_odd[159]", "rd_data_odd[174]", "rd_data_odd[175]",
  "rd_data_odd[190]", "rd_data_odd[191]", "rd_data_odd[206]", "rd_data_odd[207]", "rd_data_odd[222]", "rd_data_odd[223]",
  "rd_data_odd[238]", "rd_data_odd[239]", "rd_data_odd[254]", "rd_data_odd[255]",
]
reason = "a lane keeps only the 14-bit sample field of its 16 bits (Grebe-BF interface, Sample memory)"

# port budgets, derived in the constraints document
[[timing.port]]
name = "rd_data_*"
modes = ["func"]
input_ns = [0.025, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rd_data_*"
modes = ["shift"]
input_pct = [0.25, 25]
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
