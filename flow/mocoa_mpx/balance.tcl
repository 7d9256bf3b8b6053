# mocoa_mpx clock balance
#
# Two steps after the tree builder, on placement estimates:
# - a clock gate whose registers arrive far from the mean of the clock's registers takes its clock through a buffer
#   from another net of the same tree, since the tree builder balances no branch below a gate against the rest;
# - each partition's branch gets the chain of delay buffers that brings its registers nearest the top registers'
#   mean at both ss and ff, with the insertion delay that the partition's timing views give.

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

# Worst distance of any register of a clock from their mean at a corner, and the sum over the registers of the
# distance beyond 0.2 ns, on fresh placement estimates
proc register_distance {clock corner} {
  estimate_parasitics -placement
  lassign [register_arrivals $clock $corner] arrivals mean
  set worst 0.0
  set excess 0.0
  foreach time [dict values $arrivals] {
    set distance [expr {abs($time - $mean)}]
    set worst [expr {max($worst, $distance)}]
    set excess [expr {$excess + max(0.0, $distance - 0.2)}]
  }
  return [list $worst $excess]
}

# Point a gate's balance buffer at a net and put the buffer beside that net's driver
proc point_balance_buffer {buffer net location} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation [dbu [expr {[lindex $location 0] + 3.0}]] [dbu [lindex $location 1]]
  $buffer setPlacementStatus PLACED
}

# Balance the gated branches against the rest of a clock's tree. The tree builder balances no branch below a gate
# against the others, so a gate's registers can arrive far from the mean. Each gate whose registers arrive more than
# 0.15 ns from the mean of the clock's registers gets a buffer of its own (clk_balanceN) that feeds it from another
# net of the same tree, beside that net's driver, so that the net takes only one more input. The nets are tried in
# the order of their estimated error (the buffer at 0.3 ns and the new wire at 0.4 ps per um at ss, within 600 um),
# each on fresh estimates, and a move stays only where it lowers the registers' summed distance beyond 0.2 ns from the
# mean at ss, raises the worst one by no more than 0.02 ns, and keeps every register within 0.3 ns at ff. Returns the
# number of moves kept.
proc balance_gates {clock root_net corner round} {
  array unset ::balance_gate_of
  lassign [register_arrivals $clock $corner] arrivals mean
  set groups {}
  dict for {pin time} $arrivals {
    set gate [controlling_gate $pin]
    if {$gate ne ""} {
      dict lappend groups [get_full_name $gate] $time
    }
  }
  set candidates {}
  foreach pin [tree_drivers [get_nets $root_net]] {
    if {[string match clk_balance* [get_full_name [get_cells -of_objects $pin]]]} continue
    set time [pin_arrival $pin $clock $corner]
    if {$time eq ""} continue
    lappend candidates [list $pin $time {*}[pin_location $pin]]
  }
  set offsets {}
  dict for {name times} $groups {
    set off [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $mean}]
    if {abs($off) > 0.15} {
      lappend offsets [list $name $off [llength $times]]
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  lassign [register_distance $clock $corner] best_worst best_excess
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 [lmap item $offsets {list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1] [lindex $item 2]}]] {
    lassign $entry name size off count
    set gate [get_cells $name]
    set clock_pin [cell_clock_pin $gate]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set now [pin_arrival $clock_pin $clock $corner]
    if {$now eq ""} continue

    # The gate's own buffer, made here on the net that feeds the gate now where it has none
    set feed [$iterm getNet]
    set driver [net_driver $feed]
    set created 0
    if {$driver ne "NULL" && [string match clk_balance* [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
      set home [[$buffer findITerm A] getNet]
      set home_location [$buffer getLocation]
    } else {
      set index [incr ::balance_count]
      set buffer [odb::dbInst_create $block $master clk_balance$index]
      set net [odb::dbNet_create $block clk_balance${index}_net]
      $net setSigType CLOCK
      set home $feed
      set home_location [[$driver getInst] getLocation]
      [$buffer findITerm A] connect $home
      [$buffer findITerm X] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation {*}$home_location
      $buffer setPlacementStatus PLACED
      set created 1
    }
    set target [expr {$now - $off}]
    lassign [pin_location $clock_pin] x y
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate pin time cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > 600.0} continue
      lappend ranked [list [expr {abs($time + 0.3 + 0.0004 * $distance - $target)}] $pin $cx $cy]
    }
    set moved 0
    foreach item [lrange [lsort -real -index 0 $ranked] 0 2] {
      lassign $item error pin cx cy
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq $home} continue
      point_balance_buffer $buffer $net [list $cx $cy]
      lassign [register_distance $clock $corner] worst excess
      set fast [lindex [register_distance $clock ff] 0]
      if {$excess < $best_excess - 0.5 && $worst < $best_worst + 0.02 && $fast <= 0.3} {
        puts [format "balance: round %d %s %s %d registers %+.3f ns from the mean at %s, now fed from %s through %s: worst register %.3f ns from the mean, %.1f ns beyond 0.2 ns in all (%.3f ns at ff)" \
          $round $clock $name $count $off $corner [$net getName] [$buffer getName] $worst $excess $fast]
        set best_worst $worst
        set best_excess $excess
        set moved 1
        incr kept
        break
      }
      $buffer setLocation {*}$home_location
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $home
    }
    if {!$moved && $created} {
      set out [[$buffer findITerm X] getNet]
      $iterm disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm X] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      $iterm connect $home
    }
    if {!$moved} {
      puts [format "balance: round %d %s %s %d registers %+.3f ns from the mean at %s: no move lowers the summed distance" \
        $round $clock $name $count $off $corner]
    }
  }
  puts [format "balance: round %d %s: worst register %.3f ns from the mean at %s, %.1f ns beyond 0.2 ns in all" \
    $round $clock $best_worst $corner $best_excess]
  estimate_parasitics -placement
  return $kept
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
proc set_partition_delay {count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach partition [instances_of mpx_macropixel] {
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

# Worst distance of a partition's mean register arrival from the top's mean
proc worst_partition_offset {} {
  set worst 0.0
  foreach entry [partition_offsets] {
    lassign $entry corner name latency shortest longest mean early late
    set worst [expr {max($worst, abs(($early + $late) / 2.0))}]
  }
  return $worst
}

# Try chains of 0 to 3 buffers of each kind and keep the one with the smallest worst offset
proc tune_partition_delay {masters} {
  set best {0 ""}
  set best_offset inf
  foreach master $masters {
    foreach count {0 1 2 3} {
      if {$count == 0 && $master ne [lindex $masters 0]} continue
      set_partition_delay $count $master
      estimate_parasitics -placement
      set offset [worst_partition_offset]
      puts [format "balance: %d x %s on each partition branch, worst offset %.3f ns" $count $master $offset]
      if {$offset < $best_offset} {
        set best_offset $offset
        set best [list $count $master]
      }
    }
  }
  set_partition_delay {*}$best
  estimate_parasitics -placement
  puts [format "balance: chose %d x %s, worst offset %.3f ns (estimate from the views)" {*}$best $best_offset]
  return $best_offset
}
