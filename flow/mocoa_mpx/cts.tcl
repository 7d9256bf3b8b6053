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

# Grow the clock gates to sdlclkp_4
# Synthesis maps every gate to sdlclkp_1, which took 0.5 ns at ss to drive its own subtree, so that the gated
# registers came out up to 0.4 ns later than the rest.
set grown 0
foreach cell [get_cells -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *] {
  replace_cell $cell [lindex [get_lib_cells */sky130_fd_sc_hd__sdlclkp_4] 0]
  incr grown
}
puts "cts: $grown clock gates now sdlclkp_4"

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

# Run the trunk along the band below the partitions in three clkbuf_16 stages, each driving about 500 um: the port's
# buffer at the pin, a repeater at the west half of the partition row, whose branch it feeds, and the trunk buffer at
# the root, which feeds the root and the east half. Each stage drives one long wire and a buffer or two, so that the
# slew stays under 0.30 ns at ss; the first trunk drove the root and both halves, 392 fF at 0.59 ns.
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]
set trunk_net [buffer_after $port_net sky130_fd_sc_hd__clkbuf_16 [list [expr {[um $port_x] + 6.0}] [um $port_y]] clk_core_port]
set repeat_net [buffer_after $trunk_net sky130_fd_sc_hd__clkbuf_16 [list $west_x [expr {$pin_y - 20.0}]] clk_core_repeat]
set trunk_net [buffer_after $repeat_net sky130_fd_sc_hd__clkbuf_16 [list $root_x [expr {$pin_y - 16.0}]] clk_core_trunk]

# Put the tree's root on the trunk. A plain buffer, since the tree builder skips a net that a clock buffer drives.
set root_net [buffer_after $trunk_net sky130_fd_sc_hd__buf_16 [list $root_x [expr {$pin_y - 12.0}]] clk_core_root]
set root [[lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]

# Take the trunk and repeater nets from the buffers' inputs. Each insert_buffer leaves the loads on the net it was given, which
# then belongs to the newest buffer's output.
set trunk_net [[$root findITerm A] getNet]
set repeat_net [[[[net_driver $trunk_net] getInst] findITerm A] getNet]
puts [format "cts: clk_core root at (%.1f, %.1f), %s driving %s" $root_x [expr {$pin_y - 12.0}] [$root getName] [$root_net getName]]

# Take the partitions' clock pins off the root net for the tree builder, which skips a net that already has
# a clock buffer
foreach iterm $partition_pins {
  $iterm disconnect
}

# Build the register trees below the root and each clock gate
# Buffer clk_fabric at its pin, so that the port's driver sees one short wire and a clock buffer's small input, and
# put a plain buffer after it as the root, for the tree builder
lassign [bterm_center [$block findBTerm clk_fabric]] fabric_x fabric_y
set die [$block getDieArea]
set inward_x [expr {[um $fabric_x] < [um [$die xMax]] / 2.0 ? 6.0 : -6.0}]
set fabric_net [buffer_after [$block findNet clk_fabric] sky130_fd_sc_hd__clkbuf_16 \
  [list [expr {[um $fabric_x] + $inward_x}] [um $fabric_y]] clk_fabric_port]
set fabric_net [buffer_after $fabric_net sky130_fd_sc_hd__buf_16 \
  [list [expr {[um $fabric_x] + 2.0 * $inward_x}] [um $fabric_y]] clk_fabric_root]

set clock_nets [list [$root_net getName] [$fabric_net getName]]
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
# The west half hangs on the repeater through one more buffer, so that both halves lie four stages from the port
set west_feed [place_clock_buffer $buffer_master clk_core_west_feed_buf $repeat_net [expr {$west_x + 12.0}] [expr {$pin_y - 20.0}]]
set half_nets {}
foreach half {west east} input [list $west_feed $trunk_net] x [list $west_x $east_x] {
  lappend half_nets [place_clock_buffer $buffer_master clk_core_${half}_buf $input $x [expr {$pin_y - 8.0}]]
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

  # Drive the two halves through a clkbuf_16 beside a clock gate, which cannot drive the long wire between them
  set feed [[$inst findITerm A] getNet]
  set feed_driver [net_driver $feed]
  if {$feed_driver ne "NULL" && [string match *sdlclkp* [[[$feed_driver getInst] getMaster] getName]]} {
    set gate [$feed_driver getInst]
    set index [incr ::drive_count]
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_gate_drive$index]
    set drive_net [odb::dbNet_create $block clk_gate_drive${index}_net]
    $drive_net setSigType CLOCK
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $drive_net
    }
    [$drive findITerm A] connect $feed
    [$drive findITerm X] connect $drive_net
    $drive setLocation {*}[$gate getLocation]
    $drive setPlacementStatus PLACED
  }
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
# it near sign-off's 150 ps at typical, and 0.30 ns on a buffer, the tree's own limit
# Widest gap in um between the loads of a net, along the axis on which they spread further, as clone_clock_driver
# cuts them
proc widest_load_gap {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] < 2} {
    return 0.0
  }
  set xs [lmap iterm $loads {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set values [lsort -integer [expr {$axis ? $ys : $xs}]]
  set widest 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    set widest [expr {max($widest, [lindex $values $index] - [lindex $values [expr {$index - 1}]])}]
  }
  return [expr {$widest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Split each tree net whose loads reach the slew limit at ss on placement estimates, and each leaf that drives
# registers alone in two clusters more than 150 um apart. The estimate does not see the router's detours round the
# SRAMs: a build on the partition of run dev-1.2b left one of u_fifo2's write registers 450 um from the seven others
# of its leaf, which the estimate put at 0.199 ns at ss and the routed leaf, 1,144 um of wire against about 540 um
# between its pins, at 0.247 ns at typical, against the specification's 150 ps. The gap rule leaves nets that drive
# clock gates or buffers alone: applied to every net, it split 13 more and the balance then left the registers 1.04 ns
# apart at ss.
proc split_slow_clock_nets {round} {
  set split 0
  foreach net [get_nets -quiet clknet_*] {
    set driver [net_pins $net output]
    if {[llength $driver] != 1 || ![is_clock_buffer $driver]} continue
    set loads [net_pins $net input]
    if {[llength $loads] < 2} continue
    set sinks [lmap pin $loads {expr {[is_clock_buffer $pin] ? [continue] : $pin}}]
    set limit [expr {[llength $sinks] ? 0.20 : 0.30}]
    set slew [worst_slew $loads]
    set registers [lmap pin $sinks {expr {[is_clock_gate [get_cells -of_objects $pin]] ? [continue] : $pin}}]
    set gap [expr {[llength $registers] == [llength $loads] ? [widest_load_gap [sta::sta_to_db_net $net]] : 0.0}]
    if {$slew <= $limit && $gap <= 150.0} continue
    puts [format "cts: round %d splits %s, %d loads at %.3f ns, widest gap %.0f um" $round [get_full_name $net] \
      [llength $loads] $slew $gap]
    clone_clock_driver [sta::sta_to_db_net $net]
    incr split
  }
  return $split
}

# Worst slew at ss on every net of the clock trees, from each clock port through the buffers and gates to the sinks
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set stack [lmap name {clk_core clk_fabric} {[$block findBTerm $name] getNet}]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Repair every net of the clock trees whose slew at ss exceeds 0.27 ns on placement estimates, which keeps it under
# 0.30 ns once routed: a clock gate gets a clkbuf_16 beside it, a smaller clock buffer grows one size, a clkbuf_16
# or buf_16 that drives four sinks or more and no buffer is split, and any other gets a repeater halfway to its
# farthest load. Buffers that drive buffers are never split, since each copy would hang on a long wire before it.
proc repair_tree_slew {round {resize_only 0}} {
  set block [ord::get_db_block]
  set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16}
  set repaired 0
  foreach name [clock_tree_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= 0.27} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set index [lsearch $sizes $master]
    if {[string match *sdlclkp* $master]} {
      set index [incr ::drive_count]
      set drive [odb::dbInst_create $block $repeater_master clk_gate_drive$index]
      set drive_net [odb::dbNet_create $block clk_gate_drive${index}_net]
      $drive_net setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive_net
      }
      [$drive findITerm A] connect $net
      [$drive findITerm X] connect $drive_net
      $drive setLocation {*}[$inst getLocation]
      $drive setPlacementStatus PLACED
      set action "a clkbuf_16 after the gate"
    } elseif {$index >= 0 && $index < [llength $sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]] 0]
      set action "[lindex $sizes [expr {$index + 1}]]"
    } elseif {$resize_only} {
      continue
    } elseif {[llength $loads] >= 4 && ![string match clk_core_* [$inst getName]] &&
        ![llength [lmap iterm $loads {expr {[regexp {__(clkbuf|buf)_} [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]]} {
      clone_clock_driver $net
      set action "a split"
    } elseif {[llength $loads] >= 1} {
      lassign [pin_center $driver] dx dy
      set load ""
      set farthest -1
      foreach iterm $loads {
        lassign [pin_center $iterm] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance > $farthest} {
          set farthest $distance
          set load $iterm
        }
      }
      lassign [pin_center $load] lx ly
      set index [incr ::repeat_count]
      set repeater [odb::dbInst_create $block $repeater_master clk_repeat$index]
      set repeat_net [odb::dbNet_create $block clk_repeat${index}_net]
      $repeat_net setSigType CLOCK
      $load disconnect
      $load connect $repeat_net
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $repeat_net
      $repeater setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
      $repeater setPlacementStatus PLACED
      set action "a repeater"
    } else {
      continue
    }
    puts [format "cts: slew round %d gives %s (%s, %d loads, %.3f ns) %s" $round $name $master [llength $loads] $slew $action]
    incr repaired
  }
  estimate_parasitics -placement
  return $repaired
}

proc report_tree_slew {stage} {
  set worst 0.0
  set where ""
  set nets [clock_tree_nets]
  foreach name $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  puts [format "%s: worst slew on %d clock tree nets %.3f ns at ss, at %s" $stage [llength $nets] $worst $where]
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
report_tree_slew "cts tree"
move_branch_sinks
centre_leaf_buffers
estimate_parasitics -placement
for {set round 1} {$round <= 5} {incr round} {
  if {![split_slow_clock_nets $round]} break
  estimate_parasitics -placement
}
for {set round 1} {$round <= 6} {incr round} {
  if {![repair_tree_slew $round]} break
}
report_sink_slew "cts split"
report_tree_slew "cts split"

# Balance the gated branches against the rest of each tree, then the partitions' branches against the top's
# registers
report_register_spread clk_core "cts tree"
report_register_spread clk_fabric "cts tree"
# Move each SRAM clock pin to the leaf within 400 um whose arrival at ss lies nearest the top registers' mean. The
# nearest leaf clocked them up to 0.5 ns away from it.
proc hang_sram_clocks {clock} {
  lassign [register_arrivals clk_core ss] arrivals mean
  set moved 0
  foreach sram [instances_of $::env(SRAM_MASTER)] {
    foreach name {clk0 clk1} {
      set iterm [$sram findITerm $name]
      lassign [pin_center $iterm] x y
      set best NULL
      set best_cost inf
      foreach net [leaf_nets $clock] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [pin_center $driver] dx dy
        set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$distance > 400.0} continue
        set time [pin_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] clk_core ss]
        if {$time eq ""} continue
        set cost [expr {abs($time + 0.05 + 0.0004 * $distance - $mean)}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq "NULL" || $best eq [$iterm getNet]} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "cts: $moved SRAM clock pins moved to a leaf nearer the mean"
}

proc report_sram_clocks {stage} {
  lassign [register_arrivals clk_core ss] arrivals mean
  foreach sram [instances_of $::env(SRAM_MASTER)] {
    foreach name {clk0 clk1} {
      set pin [get_pins [$sram getName]/$name]
      puts [format "%s: %s/%s on %s at %.3f ns at ss, top registers' mean %.3f ns" $stage [$sram getName] $name \
        [[[$sram findITerm $name] getNet] getName] [pin_arrival $pin clk_core ss] $mean]
    }
  }
}
hang_sram_clocks [$root_net getName]

# Balance, mend by size alone the slew that the balance buffers' long wires add, and balance again
set ::balance_skip [dict create]
foreach pass {1 2 3} rounds {6 4 4} {
  foreach {clock net} [list clk_core [$root_net getName] clk_fabric [$fabric_net getName]] {
    for {set round 1} {$round <= $rounds} {incr round} {
      if {![balance_units $clock $net ss $round]} break
    }

    # Move the farthest units one at a time once a whole round no longer helps
    for {set single 1} {$single <= 8} {incr single} {
      balance_units $clock $net ss single$single 1
    }
  }
  for {set round 1} {$round <= 2} {incr round} {
    if {![repair_tree_slew $round 1]} break
  }
}
report_register_spread clk_core "cts balanced"
report_register_spread clk_fabric "cts balanced"
report_sram_clocks "cts balanced"
tune_partition_delay {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

report_sink_slew "cts balanced"
report_tree_slew "cts balanced"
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
