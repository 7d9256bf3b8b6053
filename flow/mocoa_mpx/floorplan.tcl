# mocoa_mpx floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the views and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(MPX_LEF)
read_timing_views
read_verilog $::env(NETLIST)
link_design mocoa_mpx
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the macros by master
set partitions [instances_of mpx_macropixel]
set srams [instances_of $::env(SRAM_MASTER)]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
  fail "expected 4 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_width [um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [um [[[lindex $partitions 0] getMaster] getHeight]]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set site [find_site unithd]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
puts "floorplan: partition [format %.2f $partition_width] x [format %.2f $partition_height] um, SRAM [format %.2f $sram_width] x [format %.2f $sram_height] um"
puts "floorplan: site [format %.2f $site_width] x [format %.2f $row_height] um"

# Planned channels and strips
set north_strip 30.0
set partition_channel 20.0
set west_channel 40.0
set sram_column_gap 60.0
set sram_middle_channel 100.0
set write_band 80.0
set south_strip 60.0
set keepout_size 200.0
set aspect 1.25

# Put SRAM top edges 1.2 um above the 6.9 um grid, which routes over their pins
set sram_grid 6.9
set sram_grid_offset 1.2
set lower_top [expr {$sram_grid * ceil(($south_strip + $sram_height - $sram_grid_offset) / $sram_grid) + $sram_grid_offset}]
set lower_y [snap [expr {$lower_top - $sram_height}] 0.005]
set middle_channel [expr {$sram_grid * round(($sram_middle_channel + $sram_height) / $sram_grid) - $sram_height}]
set upper_y [snap [expr {$lower_y + $sram_height + $middle_channel}] 0.005]
set upper_top [expr {$upper_y + $sram_height}]

# Stack the die from the south strip to the north strip
set die_height [snap_up [expr {$upper_top + $write_band + $partition_height + $north_strip}] $row_height]
set partition_y [expr {$die_height - $north_strip - $partition_height}]
set write_band [expr {$partition_y - $upper_top}]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"
puts "floorplan: south strip [format %.2f $lower_y] um, middle channel [format %.2f $middle_channel] um, write band [format %.2f $write_band] um, north strip [format %.2f $north_strip] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Place the partitions west to east along the north strip
set x [snap_up $west_channel $site_width]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  set last_east [expr {$x + $partition_width}]
  set x [snap_up [expr {$last_east + $partition_channel}] $site_width]
}
set east_strip [expr {$die_width - $last_east}]
puts "floorplan: partition row ends [format %.2f $east_strip] um from the east edge"

# Place the SRAMs as a 2x2 block, upper pair mirrored so write data faces north
set left_x [snap $west_channel 0.005]
set right_x [snap [expr {$left_x + $sram_width + $sram_column_gap}] 0.005]
set sram_slots [dict create \
  0 [list $left_x $upper_y MX] 1 [list $right_x $upper_y MX] \
  2 [list $left_x $lower_y R0] 3 [list $right_x $lower_y R0]]
foreach inst $srams {
  if {![regexp {u_fifo(\d+)} [$inst getName] -> fifo] || ![dict exists $sram_slots $fifo]} {
    fail "SRAM [$inst getName] belongs to no known FIFO"
  }
  lassign [dict get $sram_slots $fifo] sram_x sram_y orient
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $orient -exact
}
set block_east [expr {$right_x + $sram_width}]

# Keep logic out of the gap between the SRAM columns, which carries the lower-left SRAM's write data and the side-face pins
set column_gap [list [expr {$left_x + $sram_width}] $lower_y $right_x $upper_top]
create_blockage -region $column_gap -soft
puts "floorplan: soft blockage over the SRAM column gap ([format %.2f [lindex $column_gap 0]], [format %.2f $lower_y]) to ([format %.2f $right_x], [format %.2f $upper_top])"

# Report the macro origins
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  puts [format "floorplan: %-26s %-4s (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
set partition_boxes [lmap inst $partitions {$inst getBBox}]
for {set i 1} {$i < 4} {incr i} {
  set gap [um [expr {[[lindex $partition_boxes $i] xMin] - [[lindex $partition_boxes [expr {$i - 1}]] xMax]}]]
  puts [format "floorplan: channel u_mpx%d-u_mpx%d %.2f um" [expr {$i - 1}] $i $gap]
}
foreach inst $srams {
  set top [um [[$inst getBBox] yMax]]
  puts [format "floorplan: %s top edge %.3f um, %.3f um above the %.1f um grid" [$inst getName] $top [expr {$top - $sram_grid * floor($top / $sram_grid)}] $sram_grid]
}

# Keep the south-east corner free of cells and of met1 to met4
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}
puts "floorplan: keep-out ([format %.2f $keepout_x0], 0) to ([format %.2f $keepout_x1], [format %.2f $keepout_y1]), placement and met1-met4 blocked"

# Cut rows at the macros and at the keep-out
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout_y1] || [$box xMax] <= [dbu $keepout_x0]} {
    continue
  }
  set sites [expr {int(([dbu $keepout_x0] - [$box xMin]) / [$site getWidth])}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Insert well taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL) -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put each front-end port straight above the partition pin that it feeds
set north_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] getName] ne "mpx_macropixel" || [pin_face $load] ne "N"} {
    continue
  }
  lassign [pin_box $load] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {$die_height - ($y1 - $y0) / 2.0}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  lappend north_ports $bterm
}
puts "floorplan: [llength $north_ports] front-end pins above the partition pins"

# Readout pins on the west edge at the middle channel
set middle_y [expr {$lower_y + $sram_height + $middle_channel / 2.0}]
place_edge_pins W met3 $middle_y 2.04 [concat [ports ro_ready] [ports ro_valid] [ports ro_data*]]

# Put the core clock and reset on the west edge in the band below the partitions. The partitions' clock pins sit
# at the middle of their south edges on this band, and the west end of the band is next to the SRAM block and the
# merge, which hold most of the top's own registers.
set band_y [expr {$upper_top + $write_band / 2.0}]
place_edge_pins W met3 $band_y 4.08 [concat [ports rst_core_n] [ports clk_core]]

# Bus and fabric clock on the east edge above the keep-out
set east_y [expr {($keepout_y1 + $partition_y) / 2.0}]
set ahb [concat [ports ahb_h* input] [ports clk_fabric] [ports ahb_h* output]]
place_edge_pins E met3 $east_y 2.72 $ahb

# Laser fire, scan and test pins on the south edge between the SRAM block and the keep-out
set south_x [expr {($block_east + $keepout_x0) / 2.0}]
place_edge_pins S met2 $south_x 2.76 [concat [ports scan_in*] [ports scan_en] [ports test_mode] [ports scan_out*] [ports laser_fire]]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {![bterm_placed $bterm]} {
    fail "port [$bterm getName] has no pin position"
  }
}

# Replace every flop by its scan flop
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# Give each tied pin its own tie cell, so that no constant net spans the SRAMs
set tie_cell [get_lib_cells */sky130_fd_sc_hd__conb_1]
set tie_library [get_name [get_property [lindex $tie_cell 0] library]]
repair_tie_fanout -separation 0 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 0 $tie_library/sky130_fd_sc_hd__conb_1/HI

# Buffer every port, also those under case analysis that buffer_ports skips
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set added 0
set unused {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unused [$bterm getName]
    continue
  }
  if {[is_clock_port $bterm] || [port_buffered $bterm]} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer_$name -net_name port_net_$name
  incr added
}
puts "floorplan: $added port buffers added by insert_buffer, [llength $unused] ports connect to nothing: $unused"

# Place each front-end buffer straight below its pin, spread over the north strip rows
set strip_rows [lsort -real -index 0 [lmap row [$block getRows] {
  if {[[$row getBBox] yMin] < [dbu [expr {$partition_y + $partition_height}]]} continue
  list [[$row getBBox] yMin] $row
}]]
set strip_rows [lmap entry $strip_rows {lindex $entry 1}]
set occupied [row_occupancy]
set index 0
foreach bterm [lsort -command compare_pin_x $north_ports] {
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin_x [um [lindex [bterm_center $bterm] 0]]
  set occupied [place_in_rows $buffer $pin_x $strip_rows $index $occupied]
  incr index
}
puts "floorplan: $index front-end buffers placed in [llength $strip_rows] strip rows"

# Place every other port buffer at its pin, so that the long wire runs inside the design
set placed 0
foreach bterm [$block getBTerms] {
  if {$bterm in $north_ports || [$bterm getNet] eq "NULL" || ![port_buffered $bterm]} continue
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  lassign [bterm_center $bterm] pin_x pin_y
  set occupied [place_in_rows $buffer [um $pin_x] [rows_near [um $pin_y] 20.0] 0 $occupied]
  incr placed
}
puts "floorplan: $placed other port buffers placed at their pins"

write_db $::env(OUT)/floorplan.odb
write_sdc $::env(OUT)/floorplan.sdc
