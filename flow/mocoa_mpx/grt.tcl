# mocoa_mpx global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] balance.tcl]

read_db $::env(OUT)/cts.odb
read_corner_views
read_built_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route signals on met1 to met5 and clocks from met3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2

# Route
global_route -congestion_report_file $::env(OUT)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "grt before repair"

# Repair timing on the routed estimate, with a setup margin for the diodes and jumpers that antenna repair adds
# after it: they cost the worst path 0.26 ns once, and global_route -start_incremental stops with EST-0104 when
# antenna repair comes first
# Slew keeps a 50% margin, since the diodes and longer detailed wires left nine SRAM data pins 1.1 mm from their
# drivers at up to 0.93 ns against the 0.75 ns limit with 20%; wires over 800 um get repeaters, which also cut
# their antenna area. Load keeps 40%: with 20% one SRAM output read 28.58 fF in sign-off against its 27.56 fF.
# Free the port buffers for repair, which stops on a FIRM one (ODB-0359), keep every one, and fix them again after
global_route -start_incremental
set block [ord::get_db_block]
set port_buffers [lmap inst [fixed_port_buffers] {$inst getName}]
foreach name $port_buffers {
  [$block findInst $name] setPlacementStatus PLACED
}
repair_design -slew_margin 50 -cap_margin 40 -max_wire_length 800
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal
# Hold keeps a 0.25 ns margin on the global-route estimate. With 0.05 ns a scan stitch that repair saw at +0.07 ns
# left sign-off at +0.025 ns once routed (run dev-1.2b); with 0.15 ns sign-off read +0.064 ns, so the routed wires take
# about 0.06 ns beyond what repair reaches, and 0.25 ns leaves +0.145 ns (run top-hold-margin)
repair_timing -hold -hold_margin 0.25 -max_buffer_percent 40
legalize
foreach name $port_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "grt: repair removed the port buffer $name"
  }
  $inst setPlacementStatus FIRM
}
global_route -end_incremental -congestion_report_file $::env(OUT)/grt_congestion_repair.rpt

# Repair antennas with diodes, keeping a margin on each ratio
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(OUT)/grt_antennas.rpt
global_connect

write_db $::env(OUT)/grt.odb
write_guides $::env(OUT)/grt.guide

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_corners grt
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_register_spread clk_core grt
report_register_spread clk_fabric grt
report_partition_latency grt
