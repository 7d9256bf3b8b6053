# Case: a constraint that matches nothing
# Every port is constrained, and the last line names scan_enable, which
# the partition calls scan_en.
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_input_delay -clock clk_core 2.0 [delete_from_list [all_inputs] [get_ports clk_core]]
set_output_delay -clock clk_core 2.0 [all_outputs]
set_false_path -from [get_ports scan_enable]
