# mocoa_mpx clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] balance.tcl]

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
# Repeat the port's wire halfway to the root: unrepeated, 1 mm of it gave the trunk buffer 0.78 ns of slew at ss
set trunk_net [buffer_after $trunk_net sky130_fd_sc_hd__clkbuf_16 [list [expr {([um $port_x] + $root_x) / 2.0}] [um $port_y]] clk_core_repeat]
set trunk_net [buffer_after $trunk_net sky130_fd_sc_hd__clkbuf_16 [list $root_x [expr {$pin_y - 16.0}]] clk_core_trunk]

# Put the tree's root on the trunk. A plain buffer, since the tree builder skips a net that a clock buffer drives.
set root_net [buffer_after $trunk_net sky130_fd_sc_hd__buf_16 [list $root_x [expr {$pin_y - 12.0}]] clk_core_root]
set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]

# Take the trunk net from the root's input. Each insert_buffer leaves the loads on the net it was given, which
# then belongs to the newest buffer's output.
set trunk_net [[$root findITerm A] getNet]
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

# Drive each partition's clock pin from the trunk, beside the root, through a buffer for each half of the row
# and one at the pin. The partitions are then the earliest sinks, and their own tree, which the views put at
# 1.6 to 1.8 ns at ss, comes on top. The halves keep the trunk's load to three buffers; the balance step below
# adds the delay that brings the partitions' registers to the top registers' mean.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
proc place_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {_buf ""} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
set half_nets {}
foreach half {west east} first {0 2} {
  set x [expr {([lindex $pin_xs $first] + [lindex $pin_xs [expr {$first + 1}]]) / 2.0}]
  lappend half_nets [place_clock_buffer $buffer_master clk_core_${half}_buf $trunk_net $x [expr {$pin_y - 8.0}]]
  lappend half_nets [lindex $half_nets end]
}
foreach iterm $partition_pins x $pin_xs half_net $half_nets {
  set name clk_core_[[$iterm getInst] getName]
  set net [place_clock_buffer $buffer_master ${name}_buf $half_net $x [expr {$pin_y - 8.0}]]
  $iterm connect $net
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

# Clock net helpers on the timer's side
proc net_pins {net direction} {
  return [get_pins -quiet -of_objects $net -filter "direction==$direction"]
}

proc is_clock_buffer {pin} {
  return [string match sky130_fd_sc_hd__clkbuf_* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move registers that the tree builder left on a branch net to the nearest leaf of the same tree, where the
# branch's slew reaches them at up to 0.8 ns
proc move_branch_sinks {} {
  set moved 0
  foreach net [get_nets -quiet clknet_*] {
    set loads [net_pins $net input]
    set buffers [lmap pin $loads {expr {[is_clock_buffer $pin] ? $pin : [continue]}}]
    if {![llength $buffers] || [llength $buffers] == [llength $loads]} continue
    if {![regexp {^clknet_[0-9_]+__leaf_(.*)$} [get_full_name $net] -> root]} continue
    set leaves [lmap leaf [get_nets -quiet "clknet_leaf_*_$root"] {sta::sta_to_db_net $leaf}]
    if {![llength $leaves]} continue
    foreach pin $loads {
      if {[is_clock_buffer $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      lassign [pin_center $iterm] x y
      set best NULL
      set best_distance inf
      foreach leaf $leaves {
        set driver [net_driver $leaf]
        lassign [pin_center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "cts: $moved registers moved from branch nets to leaves"
}

# Split the loads of a clock buffer between it and a copy, each moved to the middle of its part
proc clone_clock_driver {net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  set inst [$driver getInst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set xs [lmap iterm $loads {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_center $iterm] $axis] $iterm}]]
  # Cut at the widest gap along the axis, so that two clusters of sinks (u_fifo2's write registers lie in two rows
  # 450 um apart) each get a buffer of their own; a cut at the median left one part with sinks in both rows.
  set count [llength $sorted]
  set half [expr {$count / 2}]
  set widest -1
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set half $index
    }
  }
  set name [$inst getName]_split[incr ::split_count]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block [$net getName]_split$::split_count]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  foreach entry [lrange $sorted $half end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach {cell group} [list $inst [lrange $sorted 0 [expr {$half - 1}]] $clone [lrange $sorted $half end]] {
    set sx 0
    set sy 0
    foreach entry $group {
      lassign [pin_center [lindex $entry 1]] x y
      incr sx $x
      incr sy $y
    }
    $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $cell setPlacementStatus PLACED
  }
}

# Split every clock buffer whose loads see more than the pass's slew at ss: 0.20 ns on a clock pin, which keeps
# it near sign-off's 150 ps at typical, and 0.50 ns on a buffer, under the 0.75 ns limit once routed
proc split_slow_clock_nets {round} {
  set split 0
  foreach net [get_nets -quiet clknet_*] {
    set driver [net_pins $net output]
    if {[llength $driver] != 1 || ![is_clock_buffer $driver]} continue
    set loads [net_pins $net input]
    if {[llength $loads] < 2} continue
    set sinks [lmap pin $loads {expr {[is_clock_buffer $pin] ? [continue] : $pin}}]
    set limit [expr {[llength $sinks] ? 0.20 : 0.50}]
    set slew [worst_slew $loads]
    if {$slew <= $limit} continue
    puts [format "cts: round %d splits %s, %d loads at %.3f ns" $round [get_full_name $net] [llength $loads] $slew]
    clone_clock_driver [sta::sta_to_db_net $net]
    incr split
  }
  return $split
}

proc report_sink_slew {stage} {
  set pins [sta::all_registers -clock_pins]
  set over [lmap pin $pins {expr {[get_property $pin slew_max_rise] > 0.20 ? $pin : [continue]}}]
  puts [format "%s: %d of %d clock pins over 0.20 ns at ss, worst %.3f ns" $stage [llength $over] [llength $pins] [worst_slew $pins]]
}

# Move each leaf buffer, whose loads are all sinks, to the middle of its sinks where it stands more than 60 um
# from it: the tree builder left one leaf of u_fifo2's write gate 430 um from its five registers, which read
# 345 ps of clock slew at typical in sign-off against 150 ps.
proc centre_leaf_buffers {} {
  set moved 0
  foreach net [get_nets -quiet clknet_*] {
    set driver [net_pins $net output]
    if {[llength $driver] != 1 || ![is_clock_buffer $driver]} continue
    set loads [net_pins $net input]
    if {![llength $loads]} continue
    if {[llength [lmap pin $loads {expr {[is_clock_buffer $pin] ? $pin : [continue]}}]]} continue
    set sx 0
    set sy 0
    foreach pin $loads {
      lassign [pin_center [sta::sta_to_db_pin $pin]] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    lassign [pin_center [sta::sta_to_db_pin $driver]] dx dy
    if {[um [expr {abs($dx - $cx) + abs($dy - $cy)}]] <= 60.0} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "cts: $moved leaf buffers moved to the middle of their sinks"
}

report_sink_slew "cts tree"
move_branch_sinks
centre_leaf_buffers
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  if {![split_slow_clock_nets $round]} break
  estimate_parasitics -placement
}
report_sink_slew "cts split"

# Balance the gated branches against the rest of each tree, then the partitions' branches against the top's
# registers
report_register_spread clk_core "cts tree"
report_register_spread clk_fabric "cts tree"
foreach {clock net} [list clk_core [$root_net getName] clk_fabric clk_fabric] {
  for {set round 1} {$round <= 3} {incr round} {
    if {![balance_gates $clock $net ss $round]} break
    estimate_parasitics -placement
  }
}
report_register_spread clk_core "cts balanced"
report_register_spread clk_fabric "cts balanced"
tune_partition_delay {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
report_sink_slew "cts balanced"
report_clock_skew
report_corners "cts before repair"

# Legalize the tree
legalize
write_db $::env(OUT)/cts_tree.odb
estimate_parasitics -placement

# Repair setup, then hold with a margin, at both corners
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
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
report_partition_latency cts

write_db $::env(OUT)/cts.odb
write_sdc $::env(OUT)/cts.sdc
