source /opt/signoff/sdc.tcl

# clock clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is a mode pin, held low in function by the tester
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# sram read data, west
set read_data [get_ports {rd_data_even[*] rd_data_odd[*]}]
set_input_delay {*}$outside -max 250 $read_data
# min at the full 25 ps margin over the highest SRAM clock lead (constraints document, section Read data)
set_input_delay {*}$outside -min 25 $read_data

# sequencer, ring, reset and scan inputs, south
set registered_inputs [get_ports {rst_n tile_id[*] seq_run seq_start seq_block[*] seq_apply
                                  ring_in_valid ring_in_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 670 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

# read request west, ring, partials and scan south
set registered_outputs [get_ports {rd_enable rd_addr_even[*] rd_addr_odd[*] ring_out_valid ring_out_data[*]
                                   part_valid part_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 670 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
