# Withdrawn macro case

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay -clock clk 0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock clk 0 [all_outputs]
