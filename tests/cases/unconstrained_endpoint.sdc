# Case: outputs without a delay
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_input_delay -clock clk_core 2.0 [delete_from_list [all_inputs] [get_ports clk_core]]
