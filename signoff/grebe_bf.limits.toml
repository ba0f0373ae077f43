kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the static drop is judged at the slow corner, where every target holds; sram power is an estimate
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.5

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# hub ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# output samples per scanline per microsecond in the workload run
[[goal]]
figure = "bench_line_rate_msps"
min = 40.0

# outline at 52% starting utilization of the frozen netlist and macros, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 154000
