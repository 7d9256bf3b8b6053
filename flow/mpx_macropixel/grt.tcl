# Partition global route

set ::clock_tree_built 1
set stage_input $::env(MACROPIXEL_BUILD)/cts.odb
source flow/mpx_macropixel/open.tcl

# Route on met1 to met4, the clock on met3 and met4
# The adjustments keep met1 for the cells' pins and rails. With 0.6 on
# met1 and 0.45 on met2, 34 cells of the grid overflowed by one track
# in the band under the north pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_initial

# Repair on the routed estimate
# Setup is repaired again after the hold buffers, with a margin of 0.1 ns
# for the detailed wires, which took 0.1 ns from the config inputs' setup
# slack between global route and sign-off.
# Slew keeps a 35% margin here: with 20%, bin_q[1] of gen_group[10] read 0.79 ns at ss once routed, against 0.75 ns.
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
# Mend hold with the smaller delay cells
# The dlygate4sd3 and clkdlybuf4s50 cells cost 0.9 ns or more at ss, where the misses left need 0.2 ns at ff at most.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_* */sky130_fd_sc_hd__clkdlybuf4s50_*}]
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.1 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Repair antennas with diodes
# A margin of 30% on the ratios covers the difference between the
# global route and the detailed wires.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.rpt
global_connect
estimate_parasitics -global_routing

report_stage grt
check_constrained
check_supplies {VDD VSS}
write_db $build/grt.odb
puts "grt: wrote $build/grt.odb"
