# mocoa_mpx clock balance

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ns_of {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Arrival of each register's clock pin at a corner, and their mean, in ns
proc register_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    fail "balance: no arrival of $clock at $corner"
  }
  set found {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      dict set found $pin [ns_of [dict get $corners $corner]]
    }
  }
  return [list $found [ns_of [dict get $means $corner]]]
}

# Rising arrival of a clock at a pin, midway between early and late, in ns
proc pin_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [ns_of [dict get $arrivals $clock $corner]]
}

proc ref_of {cell} {
  return [get_property $cell ref_name]
}

proc is_clock_gate {cell} {
  return [string match *sdlclkp* [ref_of $cell]]
}

proc is_tree_buffer {cell} {
  set ref [ref_of $cell]
  return [expr {[string match sky130_fd_sc_hd__clkbuf_* $ref] || [string match sky130_fd_sc_hd__buf_* $ref]}]
}

proc cell_pin {cell direction} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq $direction} {
      return $pin
    }
  }
  return ""
}

proc cell_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  fail "balance: [get_full_name $cell] has no CLK pin"
}

proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The clock gate that a register's clock passes last, or "" where none lies between it and the root
proc controlling_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [get_full_name $net]
    if {[info exists ::balance_gate_of($name)]} {
      return $::balance_gate_of($name)
    }
    set driver [driver_pin $net]
    set gate ""
    if {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      if {[is_clock_gate $cell]} {
        set gate $cell
      } elseif {[is_tree_buffer $cell]} {
        set net [get_nets -of_objects [cell_pin $cell input]]
        continue
      }
    }
    set ::balance_gate_of($name) $gate
    return $gate
  }
  return ""
}

# Output pins of the tree's buffers from a net down to the registers, stopping at gates and partition branches
proc tree_drivers {net} {
  set found {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match clk_core_u_mpx* [get_full_name $cell]]} continue
      if {![is_tree_buffer $cell]} continue
      set output [cell_pin $cell output]
      lappend found $output
      lappend stack [get_nets -of_objects $output]
    }
  }
  return $found
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spread of the register arrivals of a clock at each corner
proc report_register_spread {clock stage} {
  foreach corner {ss ff} {
    lassign [register_arrivals $clock $corner] arrivals mean
    set times [dict values $arrivals]
    set far 0
    foreach time $times {
      if {abs($time - $mean) > 0.3} {
        incr far
      }
    }
    puts [format "%s: %s at %s, %d registers, mean %.3f ns, from %.3f to %.3f ns, %d more than 0.3 ns from the mean" \
      $stage $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $far]
  }
}

# Give each partition's branch buffer a chain of delay buffers from the trunk
proc set_partition_delay {count master_name {partitions ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$partitions eq ""} {
    set partitions [instances_of mpx_macropixel]
  }
  foreach partition $partitions {
    set name clk_core_[$partition getName]
    set buffer [$block findInst ${name}_buf]
    if {$buffer eq "NULL"} {
      fail "balance: no branch buffer ${name}_buf"
    }
    set input [$buffer findITerm A]

    # Take out the chain that is there
    while {1} {
      set net [$input getNet]
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![string match ${name}_dly* [$inst getName]]} break
      set upstream [[$inst findITerm A] getNet]
      $input disconnect
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      $input connect $upstream
    }

    # Build the new one beside the branch buffer
    set upstream [$input getNet]
    set location [$buffer getLocation]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_dly$index]
      set net [odb::dbNet_create $block ${name}_dly${index}_net]
      $net setSigType CLOCK
      [$inst findITerm A] connect $upstream
      [$inst findITerm X] connect $net
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $index * [dbu 2.72]}]
      $inst setPlacementStatus PLACED
      set upstream $net
    }
    $input disconnect
    $input connect $upstream
  }
}

# Offsets of each partition's registers from the top registers' mean at ss and ff: pin latency plus the view's
# shortest and longest insertion delay
proc partition_offsets {} {
  set views [dict create ss $::env(MPX_LIB) ff $::env(MPX_FAST_LIB)]
  set found {}
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk_core $corner]
    set shortest [view_insertion [dict get $views $corner] min]
    set longest [view_insertion [dict get $views $corner] max]
    foreach partition [instances_of mpx_macropixel] {
      set pin [get_pins [$partition getName]/clk_core]
      set latency [pin_arrival $pin clk_core $corner]
      lappend found [list $corner [$partition getName] $latency $shortest $longest $mean \
        [expr {$latency + $shortest - $mean}] [expr {$latency + $longest - $mean}]]
    }
  }
  return $found
}

# Worst distance of a partition's mean register arrival from the top's mean, over the partitions named
proc worst_partition_offset {{names ""}} {
  set worst 0.0
  foreach entry [partition_offsets] {
    lassign $entry corner name latency shortest longest mean early late
    if {$names ne "" && $name ni $names} continue
    set worst [expr {max($worst, abs(($early + $late) / 2.0))}]
  }
  return $worst
}

# Try chains of 0 to 5 buffers of each kind on each half of the partition row, which the trunk reaches at different
# times, and keep on each the chain with the smallest worst offset. Run dev-1.2 allowed 3 at most: the west half
# took all three clkbuf_4 with its estimate still falling (0.181 ns), and its registers read 0.303 ns early at ss
# once routed.
proc tune_partition_delay {masters} {
  set partitions [lsort -command compare_names [instances_of mpx_macropixel]]
  set worst 0.0
  foreach half [list [lrange $partitions 0 1] [lrange $partitions 2 3]] {
    set names [lmap inst $half {$inst getName}]
    set best {0 ""}
    set best_offset inf
    foreach master $masters {
      foreach count {0 1 2 3 4 5} {
        if {$count == 0 && $master ne [lindex $masters 0]} continue
        set_partition_delay $count $master $half
        estimate_parasitics -placement
        set offset [worst_partition_offset $names]
        puts [format "balance: %d x %s on the branches of %s, worst offset %.3f ns" $count $master $names $offset]
        if {$offset < $best_offset} {
          set best_offset $offset
          set best [list $count $master]
        }
      }
    }
    set_partition_delay {*}$best $half
    estimate_parasitics -placement
    puts [format "balance: chose %d x %s for %s, worst offset %.3f ns (estimate from the views)" {*}$best $names $best_offset]
    set worst [expr {max($worst, $best_offset)}]
  }
  return $worst
}

# Units of a clock's tree below its root: each clock gate, each leaf buffer whose loads are all registers that no gate
# controls, and each SRAM clock pin. A unit's registers follow the arrival at its input, so a unit can be moved as a
# whole to another net of the tree. An SRAM clock pin counts as eight registers, since the SRAM's address, data and
# outputs meet many registers. Returns the units, each as {name, input pin, mean arrival of its registers at the
# corner, registers}, and the registers' mean.
proc clock_units {clock corner} {
  array unset ::balance_gate_of
  lassign [register_arrivals $clock $corner] arrivals mean
  set times [dict create]
  set inputs [dict create]
  dict for {pin time} $arrivals {
    set gate [controlling_gate $pin]
    if {$gate ne ""} {
      set unit $gate
      set input [cell_clock_pin $gate]
    } else {
      set driver [driver_pin [get_nets -of_objects $pin]]
      if {$driver eq ""} continue
      set unit [get_cells -of_objects $driver]
      if {![is_tree_buffer $unit] || [string match clk_core_* [get_full_name $unit]]} continue
      set input [cell_pin $unit input]
    }
    dict lappend times [get_full_name $unit] $time
    dict set inputs [get_full_name $unit] $input
  }

  # Leaf buffers that drive another buffer as well stay where they are
  set units {}
  dict for {name input} $inputs {
    set cell [get_cells $name]
    if {![is_clock_gate $cell]} {
      set mixed 0
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects [cell_pin $cell output]]] {
        if {[get_property $load direction] eq "input" && [is_tree_buffer [get_cells -of_objects $load]]} {
          set mixed 1
        }
      }
      if {$mixed} continue
    }
    set values [dict get $times $name]
    lappend units [list $name $input [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
  }
  if {$clock eq "clk_core"} {
    foreach sram [instances_of $::env(SRAM_MASTER)] {
      foreach pin_name {clk0 clk1} {
        set pin [get_pins [$sram getName]/$pin_name]
        set time [pin_arrival $pin $clock $corner]
        if {$time eq ""} {
          fail "balance: no arrival of $clock at [get_full_name $pin]"
        }
        lappend units [list [get_full_name $pin] $pin $time 8]
      }
    }
  }
  return [list $units $mean]
}

# Feed every unit of a clock's tree from the net that brings its registers nearest the mean of all units, weighted by
# their registers, over the tree's nets below the root within 500 um, or 800 um for a clock gate. A unit within 80 um of the net's driver is fed
# straight from it; any other goes through a clkbuf_16 (clk_balanceN) beside the driver, so that the net takes one
# short stub and keeps its slew, counted at 0.26 ns plus 0.4 ps per um of the new wire at ss. A net takes at most
# three new loads in a round. Returns the number of units moved.
proc balance_units {clock root_net corner round {limit 0}} {
  lassign [clock_units $clock $corner] units mean
  set unit_names [lmap unit $units {lindex $unit 0}]
  set candidates {}
  foreach pin [tree_drivers [get_nets $root_net]] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match clk_balance* $cell_name] || $cell_name in $unit_names} continue
    set time [pin_arrival $pin $clock $corner]
    if {$time eq ""} continue
    lappend candidates [list $pin $time {*}[pin_location $pin]]
  }

  # Options of each unit, and the weighted mean of the units
  set options [dict create]
  set sum 0.0
  set weight 0
  foreach unit $units {
    lassign $unit name input time count
    set now [pin_arrival $input $clock $corner]
    set inside [expr {$time - $now}]
    lassign [pin_location $input] x y
    set reach [expr {[is_clock_gate [get_cells -of_objects $input]] ? 800.0 : 500.0}]
    set list {}
    foreach candidate $candidates {
      lassign $candidate pin start cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach} continue
      if {$distance <= 80.0} {
        lappend list [list [expr {$start + 0.0004 * $distance + $inside}] 0 $pin $cx $cy $distance]
      }
      lappend list [list [expr {$start + 0.26 + 0.0004 * $distance + $inside}] 1 $pin $cx $cy $distance]
    }
    dict set options $name [list $input $time $list]
    set sum [expr {$sum + $time * $count}]
    incr weight $count
  }
  set target [expr {$sum / $weight}]
  set times [lmap unit $units {lindex $unit 2}]
  puts [format "balance: round %s %s: %d units from %.3f to %.3f ns at %s, weighted mean %.3f ns" \
    $round $clock [llength $units] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $corner $target]

  # Move each unit that lies more than 0.12 ns from the mean, keeping what is needed to take the move back
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set added [dict create]
  set undo {}
  set order [lsort -real -decreasing -index 1 [lmap unit $units {list [lindex $unit 0] \
    [expr {abs([lindex $unit 2] - $target) * [lindex $unit 3]}]}]]
  foreach item $order {
    set name [lindex $item 0]
    if {$limit > 0 && ([llength $undo] >= $limit || [dict exists $::balance_skip $name])} continue
    lassign [dict get $options $name] input time list
    if {abs($time - $target) <= 0.12} continue
    set best ""
    set best_cost inf
    foreach option $list {
      lassign $option predicted buffered pin cx cy distance
      set net_name [get_full_name [get_nets -of_objects $pin]]
      if {[dict exists $added $net_name] && [dict get $added $net_name] >= 3} continue
      set cost [expr {abs($predicted - $target) + 0.0002 * $distance + 0.05 * $buffered}]
      if {$cost < $best_cost} {
        set best $option
        set best_cost $cost
      }
    }
    if {$best eq "" || abs([lindex $best 0] - $target) >= abs($time - $target) - 0.05} continue
    lassign $best predicted buffered pin cx cy distance
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict incr added [$net getName]
    set iterm [sta::sta_to_db_pin $input]
    set old [$iterm getNet]
    $iterm disconnect

    # Take an emptied balance buffer off its net too, so that the round is judged without its load
    set idle NULL
    set idle_feed NULL
    set old_driver [net_driver $old]
    if {$old_driver ne "NULL" && [string match clk_balance* [[$old_driver getInst] getName]] &&
        [llength [$old getITerms]] == 1} {
      set idle [$old_driver getInst]
      set idle_feed [[$idle findITerm A] getNet]
      [$idle findITerm A] disconnect
    }
    set buffer NULL
    if {$buffered} {
      set index [incr ::balance_count]
      set buffer [odb::dbInst_create $block $master clk_balance$index]
      set buffer_net [odb::dbNet_create $block clk_balance${index}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      $buffer setLocation [dbu [expr {$cx + 3.0}]] [dbu $cy]
      $buffer setPlacementStatus PLACED
      $iterm connect $buffer_net
    } else {
      $iterm connect $net
    }
    lappend undo [list $iterm $old $buffer $idle $idle_feed]
    set moved_name $name
  }
  estimate_parasitics -placement

  # Keep the round only where it brings the units closer to their mean without raising it
  lassign [clock_units $clock $corner] after_units after_mean
  set after_excess [units_excess $after_units $after_mean]
  set before_excess [units_excess $units $mean]
  if {[llength $undo] && ($after_excess >= $before_excess || $after_mean > $mean + 0.1)} {
    foreach entry [lreverse $undo] {
      lassign $entry iterm old buffer idle idle_feed
      $iterm disconnect
      $iterm connect $old
      if {$idle ne "NULL"} {
        [$idle findITerm A] connect $idle_feed
      }
      if {$buffer ne "NULL"} {
        set buffer_net [[$buffer findITerm X] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
      }
    }
    estimate_parasitics -placement
    puts [format "balance: round %s %s: %d moves taken back, excess %.1f against %.1f, mean %.3f against %.3f ns" \
      $round $clock [llength $undo] $after_excess $before_excess $after_mean $mean]
    if {$limit == 1} {
      dict set ::balance_skip $moved_name 1
    }
    return 0
  }
  remove_idle_tree_buffers
  estimate_parasitics -placement
  puts [format "balance: round %s %s: %d units moved, excess %.1f from %.1f, mean %.3f from %.3f ns" \
    $round $clock [llength $undo] $after_excess $before_excess $after_mean $mean]
  return [llength $undo]
}

# Registers beyond 0.1 ns of the units' mean, in register nanoseconds
proc units_excess {units mean} {
  set excess 0.0
  foreach unit $units {
    lassign $unit name input time count
    set excess [expr {$excess + $count * max(0.0, abs($time - $mean) - 0.1)}]
  }
  return $excess
}

# Remove tree buffers left without a load, and then their drivers where those are left idle too
proc remove_idle_tree_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match sky130_fd_sc_hd__clkbuf_* $name] && ![string match sky130_fd_sc_hd__buf_* $name]} continue
      set output [$inst findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "balance: $removed idle tree buffers removed"
}
