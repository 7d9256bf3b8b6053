# mocoa_mpx placement

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/pdn.odb
read_timing_views
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Keep the flow away from probe and low-power cells
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Keep tie cells off their neighbours, which otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Place
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Stitch the top's scan chains by location
source [file join [file dirname [info script]] scan.tcl]

# Repair slew, load and long wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Legalize, letting the port buffers that repair has grown move off their neighbours
set port_buffers [fixed_port_buffers]
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Connect the new buffers to the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing
estimate_parasitics -placement
puts "place: slow corner, 5% derate, uncertainty from the SDC"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_tns
set slack [sta::worst_slack -max]
puts [format "place: worst slack %.2f ns against a target of -0.60 ns, %s" $slack [expr {$slack >= -0.60 ? "met" : "missed"}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report utilization of the top's rows and of the north strip
set partitions [instances_of mpx_macropixel]
set strip_bottom [[[lindex $partitions 0] getBBox] yMax]
set row_area 0.0
set strip_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  set row_area [expr {$row_area + $area}]
  if {[$box yMin] >= $strip_bottom} {
    set strip_row_area [expr {$strip_row_area + $area}]
  }
}
set cell_area 0.0
set strip_cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$box yMin] >= $strip_bottom} {
    set strip_cell_area [expr {$strip_cell_area + $area}]
  }
}
puts [format "place: top rows %.0f um2, cells and taps %.0f um2, utilization %.1f%%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "place: north strip rows %.0f um2, cells and taps %.0f um2, utilization %.1f%%" $strip_row_area $strip_cell_area [expr {100.0 * $strip_cell_area / $strip_row_area}]]

write_db $::env(OUT)/place.odb
write_sdc $::env(OUT)/place.sdc
