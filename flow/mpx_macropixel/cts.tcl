# Partition clock tree

set stage_input $::env(MACROPIXEL_BUILD)/stitch.odb
source flow/mpx_macropixel/open.tcl

# Build the tree from clk_core
# The two clock gates get subtrees of their own below them. The clock
# is estimated on met3, as the platform's wire setting has it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement

# Time the ports against the built tree
# The SDC counts port budgets from the registers' mean clock arrival,
# which exists only once the tree does.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

# Upsize each tree buffer whose net reaches 0.25 ns of slew at ss
# The tree must stay under 0.30 ns from the top's port buffer to every sink, and routing adds some slew to the
# placement estimate.
set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $slew <= 0.25} continue
    set cell [get_cells -of_objects $driver]
    set index [lsearch $sizes [get_property $cell ref_name]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    replace_cell $cell [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]] 0]
    incr resized
  }
  puts "cts: round $round upsized $resized tree buffers"
  if {!$resized} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage cts_tree
write_db $build/cts_tree.odb

# Make the front end's port buffers delay cells
# Their inputs may arrive 0.40 ns before the partition's mean clock at ff, and their first registers need about
# 0.45 ns more delay there than the port buffer gives. Two clkdlybuf4s50 cells add about 0.6 ns at ff for 1.75 ns at
# ss, the best ratio in the library; hold repair chose two dlygate4sd3_1 (2.7 ns at ss) and, left alone, put delay
# cells beside each of the 272 buffers, which crowded the north edge and overflowed the global route there.
# The first cell sits at its pin, so that every front-end pin carries the same small load for the top's strip
# buffer: run dev-1.2 left the placer's port buffer of bin_in[132] 80 um from its pin, the pin read 57.6 fF against
# 9 to 14 fF on the others, and the top put a repair buffer on that net. The first cell is the _2 drive, since it
# drives the wire to its registers (a _1 drove 46.6 fF in 1.2 ns at ss on run dev-1.2's worst setup path), and the
# second sits at its loads, so that it drives only a short wire into the registers' D pins.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set first_cell [lindex [get_lib_cells */sky130_fd_sc_hd__clkdlybuf4s50_2] 0]
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [lindex [$row getOrigin] 1])}]
}
set swapped 0
foreach port [get_ports {bin_in[*] fine_in[*]}] {
  set net [$block findNet [get_full_name $port]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_2"} continue
    replace_cell [get_cells [$inst getName]] $first_cell

    # Put the second delay cell between the port buffer and its loads, at the loads' centre
    set output [[$inst findITerm X] getNet]
    set delay [odb::dbInst_create $block $delay_master front_end_delay$swapped]
    set delayed [odb::dbNet_create $block front_end_delay${swapped}_net]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
      $load disconnect
      $load connect $delayed
    }
    if {$loads == 0} {
      error "cts: front-end port buffer [$inst getName] drives no load"
    }
    [$delay findITerm A] connect $output
    [$delay findITerm X] connect $delayed
    $delay setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    $delay setPlacementStatus PLACED

    # Move the first cell under its pin, in the top row
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $top_row_y
    $inst setPlacementStatus PLACED
    incr swapped
  }
}
global_connect
puts "cts: $swapped front-end port buffers now a clkdlybuf4s50_2 at the pin and a clkdlybuf4s50_1 at the loads"
detailed_placement
estimate_parasitics -placement

# Repair at both corners
# Inputs have minimum budgets down to -0.40 ns, so hold buffers go in at their pins. A delay cell gives close to three
# times at ss what it gives at ff, so the hold margin stays at 0.05 ns and setup is repaired again once the hold
# buffers are legalized.
# Slew and load are repaired with a 20% margin: after routing and the antenna diodes, three nets with no margin read
# up to 0.96 ns at ss against the 0.75 ns limit.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# Mend hold with the smaller delay cells
# The dlygate4sd3 and clkdlybuf4s50 cells cost 0.9 ns or more at ss, where the misses left need 0.2 ns at ff at most.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd3_* */sky130_fd_sc_hd__clkdlybuf4s50_*}]
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
check_constrained
check_supplies {VDD VSS}
write_db $build/cts.odb
puts "cts: wrote $build/cts.odb"
