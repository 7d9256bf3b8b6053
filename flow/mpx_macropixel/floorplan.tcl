# Partition floorplan

set stage_input $::env(MACROPIXEL_BUILD)/synth.v
source flow/mpx_macropixel/open.tcl
check_constrained

# Sum cell area, each flop at the area of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set netlist_area [expr {$netlist_area + $area}]
  set twin "NULL"
  if {[regsub {__df} [$master getName] {__sdf} twin_name]} {
    set twin [$db findMaster $twin_name]
  }
  if {$twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}
puts [format "floorplan: %d cells, %.0f um2, %.0f um2 with scan flops" \
  [llength [$block getInsts]] $netlist_area $scan_area]

# Size the die at 1:1.5 for the utilization
# The core is the die less a margin of 12 sites at the sides and two rows
# at the ends, which holds the pins and the ends of the rails.
set utilization 0.50
set aspect 1.5
set site_width 0.46
set row_height 2.72
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_target [expr {$scan_area / $utilization}]

# Solve (width - 2 margin_x) (aspect width - 2 margin_y) = core_target
set linear [expr {2 * $margin_y + 2 * $aspect * $margin_x}]
set constant [expr {4 * $margin_x * $margin_y - $core_target}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($aspect * $die_width / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

# Make rows and tracks
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um (1:%.3f), core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height \
  [expr {100 * $scan_area / ($core_width * $core_height)}]]

# Place the pins
source flow/mpx_macropixel/pins.tcl

check_macros
write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
