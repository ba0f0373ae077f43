# the port delays still count from the ideal clock edge, and the tree builder would clock the port
# registers early to meet them. They are taken off for the tree and read again after it.
unset_input_delay -clock [get_clocks clk] [delete_from_list [all_inputs] [get_ports clk]]
unset_output_delay -clock [get_clocks clk] [all_outputs]
