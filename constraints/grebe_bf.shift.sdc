source /opt/signoff/sdc.tcl

# clock clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# scan_en is a mode pin, held high in shift by the tester
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 80 [all_outputs]

# port budgets against the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# hub and scan inputs
set inputs [get_ports {rst_n in_valid in_tag[*] in_data[*] out_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# hub and scan outputs
set outputs [get_ports {in_ready in_error out_valid out_line[*] out_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
