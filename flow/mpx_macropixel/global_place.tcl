# Partition global placement

set stage_input $::env(MACROPIXEL_BUILD)/pdn.odb
source flow/mpx_macropixel/open.tcl

# Remove the synthesis buffers, which timing-driven placement rebuilds
remove_buffers

# Buffer each port, so that the top sees one cell at every pin
# The cells are named, because buffer_ports otherwise takes the delay
# buffer clkdlybuf4s15_1, which cost the event outputs 0.64 ns.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
global_connect

# Limit routing to the partition's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing and routing
# A target density of 0.60 against 53% of cells and taps keeps each
# SPAD's dead-time and counter cells in one clump while leaving room
# for the repair that follows.
global_placement -timing_driven -routability_driven -density 0.60
global_connect
estimate_parasitics -placement

report_stage global_place
check_constrained
check_macros
check_supplies {VDD VSS} 0
write_db $build/global_place.odb
puts "global_place: wrote $build/global_place.odb"
