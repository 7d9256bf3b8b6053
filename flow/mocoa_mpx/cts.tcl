# mocoa_mpx clock tree

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/place.odb
read_corner_views
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Take the SRAM clock pins off the clock net. The tree builder would put them on the macro tree with the
# partitions, ahead of the registers that launch and capture their data, so they go on the register tree after it.
set sram_clocks {}
foreach sram [instances_of $::env(SRAM_MASTER)] {
  foreach pin {clk0 clk1} {
    set iterm [$sram findITerm $pin]
    lappend sram_clocks [list $iterm [expr {[[$iterm getNet] getName] eq "clk_core" ? "ROOT" : [[$iterm getNet] getName]}]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Put the core clock's root in the band below the partitions, centred on their clock pins
set partition_pins [lmap inst [instances_of mpx_macropixel] {$inst findITerm clk_core}]
set pin_xs [lmap iterm $partition_pins {expr {([lindex [pin_box $iterm] 1] + [lindex [pin_box $iterm] 3]) / 2.0}}]
set pin_y [lindex [pin_box [lindex $partition_pins 0]] 2]
set root_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]

# Buffer the clock port at its pin and repeat it at the root, because its wire runs 1 mm from the west edge to the
# root and 1.5 mm along the partitions' pins
proc buffer_after {net master location name} {
  insert_buffer -net [$net getName] -buffer_cell $master -location $location -buffer_name $name -net_name $name
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $name* [[$iterm getInst] getName]]} {
      return $net
    }
  }
  return [[[sole_load $net] findITerm X] getNet]
}

proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    fail "[$net getName] has [llength $loads] loads after buffering"
  }
  return [lindex $loads 0]
}
set port_net [[ord::get_db_block] findNet clk_core]
lassign [bterm_center [$block findBTerm clk_core]] port_x port_y
set trunk_net [buffer_after $port_net sky130_fd_sc_hd__clkbuf_16 [list [expr {[um $port_x] + 6.0}] [um $port_y]] clk_core_port]
set trunk_net [buffer_after $trunk_net sky130_fd_sc_hd__clkbuf_16 [list $root_x [expr {$pin_y - 16.0}]] clk_core_trunk]

# Put the tree's root on the trunk. A plain buffer, since the tree builder skips a net that a clock buffer drives.
set root_net [buffer_after $trunk_net sky130_fd_sc_hd__buf_16 [list $root_x [expr {$pin_y - 12.0}]] clk_core_root]
set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
puts [format "cts: clk_core root at (%.1f, %.1f), %s driving %s" $root_x [expr {$pin_y - 12.0}] [$root getName] [$root_net getName]]

# Take the partitions' clock pins off the root net for the tree builder, which skips a net that already has
# a clock buffer
foreach iterm $partition_pins {
  $iterm disconnect
}

# Build the register trees below the root and each clock gate
set clock_nets [list [$root_net getName] clk_fabric]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $clock_nets] clock nets"
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -dont_use_dummy_load

# Drive each partition's clock pin from the trunk, beside the root, through one buffer at the pin. The
# partitions are then the earliest sinks, and their own tree, which the view puts at 2.2 to 2.4 ns at ss,
# comes on top.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach iterm $partition_pins x $pin_xs {
  set name clk_core_[[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [dbu [expr {$x - [um [$buffer_master getWidth]] / 2.0}]] [dbu [expr {$pin_y - 8.0}]]
  $buffer setPlacementStatus PLACED
}

# Hang each SRAM clock pin on the nearest leaf of its clock's register tree
proc leaf_nets {clock} {
  set leaves {}
  foreach pattern [list "clknet_leaf_*_${clock}_regs" "clknet_leaf_*_$clock"] {
    foreach net [[ord::get_db_block] getNets] {
      if {[string match $pattern [$net getName]]} {
        lappend leaves $net
      }
    }
    if {[llength $leaves]} break
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach entry $sram_clocks {
  lassign $entry iterm clock
  set clock [string map [list ROOT [$root_net getName]] $clock]
  lassign [pin_box $iterm] layer x0 y0 x1 y1
  set best NULL
  set best_distance inf
  foreach net [leaf_nets $clock] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([um [$box xMin]] - ($x0 + $x1) / 2.0) + abs([um [$box yMin]] - ($y0 + $y1) / 2.0)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no register leaf of $clock for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
}

# Re-read the constraints on the built tree
read_built_constraints
estimate_parasitics -placement
report_clock_skew
report_corners "cts before repair"

# Legalize the tree
legalize
write_db $::env(OUT)/cts_tree.odb
estimate_parasitics -placement

# Repair setup, then hold with a margin, at both corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 40

# Legalize and connect the new cells
legalize
global_connect
estimate_parasitics -placement

# Report timing
report_corners cts
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the partitions' clock pins against the mean of the top's registers
source [file join [file dirname [info script]] latency.tcl]
report_partition_latency cts

write_db $::env(OUT)/cts.odb
write_sdc $::env(OUT)/cts.sdc
