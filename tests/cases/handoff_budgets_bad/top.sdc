create_clock -name clk_core -period 12.0000 [get_ports {clk_core}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {t0/CLK}] [get_ports {fe_bin0[1]}]
set_input_delay 5.4000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {t0/CLK}] [get_ports {fe_bin0[1]}]
