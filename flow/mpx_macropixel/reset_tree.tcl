# Reset buffer tree

# Split points {x y object} into count groups of near-equal size by recursive bisection
proc reset_tree_split {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $points]) * $low_count / $count))}]
  return [concat \
    [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [reset_tree_split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Collect the buffers and sink pins that hang on a net through buffers only
proc reset_tree_fanout {net buffers_var sinks_var} {
  upvar $buffers_var buffers $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
      lappend buffers $inst
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next ne "NULL"} {
        reset_tree_fanout $next buffers sinks
      }
    } else {
      lappend sinks $iterm
    }
  }
}

# Replace the buffering of the reset behind its port buffer by a tree of
# buffers placed at the centre of their clusters. Levels lists the number
# of buffers in each level under the root, from the top down, and every
# buffer is upsized through sizes until the slew on its net meets
# slew_target (ns).
proc build_reset_tree {{port_name rst_core_n} {levels {8 64}} {slew_target 0.30}
    {sizes {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}}} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Find the port buffer
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "build_reset_tree: no port $port_name"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    error "build_reset_tree: no $port_name net"
  }
  set port_loads [$port_net getITerms]
  if {[llength $port_loads] != 1} {
    error "build_reset_tree: $port_name drives [llength $port_loads] pins, not one port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set trunk [[$port_buffer findITerm X] getNet]
  if {$trunk eq "NULL"} {
    error "build_reset_tree: port buffer [$port_buffer getName] drives no net"
  }

  # Collect the old buffers and the sinks
  set buffers {}
  set sinks {}
  reset_tree_fanout $trunk buffers sinks
  set sink_count [llength $sinks]
  if {$sink_count == 0} {
    error "build_reset_tree: $port_name reaches no sinks"
  }
  puts "build_reset_tree: $sink_count sinks, removing [llength $buffers] buffers"

  # Record the sink locations
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm]
  }

  # Remove the old buffers and their nets
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net != $trunk} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }

  # Build the levels bottom up
  # Each buffer is centred on the pins that it drives and kept inside the core.
  set core [$block getCoreArea]
  set master [$db findMaster [lindex $sizes 1]]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set tree_buffers {}
  set loads $points
  set depth [llength $levels]
  foreach count [concat [lreverse $levels] 1] {
    set level_points {}
    set index 0
    foreach group [reset_tree_split $loads $count] {
      set name [expr {$count == 1 ? "reset_tree_root" : "reset_tree_${depth}_$index"}]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point x y object
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[string match *dbITerm* $object]} {
          $object connect $net
        } else {
          [$object findITerm A] connect $net
        }
      }
      set x [expr {int($sum_x / [llength $group])}]
      set y [expr {int($sum_y / [llength $group])}]
      set left [expr {min(max($x - $half_width, [$core xMin]), [$core xMax] - 2 * $half_width)}]
      set bottom [expr {min(max($y - $half_height, [$core yMin]), [$core yMax] - 2 * $half_height)}]
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      lappend level_points [list $x $y $inst]
      lappend tree_buffers $inst
      incr index
    }
    set loads $level_points
    incr depth -1
  }
  set root [lindex $loads 0 2]
  [$root findITerm A] connect $trunk

  # Upsize buffers whose nets are slow
  # Each pass reruns placement parasitics, because an upsized buffer loads its parent more.
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set upsized 0
    foreach inst $tree_buffers {
      set net [[$inst findITerm X] getNet]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$worst > $slew_target && $size < [llength $sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr upsized
      }
    }
    if {$upsized == 0} {
      break
    }
  }

  # Check that every sink is back on the tree
  set new_buffers {}
  set new_sinks {}
  reset_tree_fanout $trunk new_buffers new_sinks
  if {[llength $new_sinks] != $sink_count} {
    error "build_reset_tree: [llength $new_sinks] of $sink_count sinks on the new tree"
  }
  puts [format "build_reset_tree: %d sinks, %d buffers in %d levels under the root, %.1f s" \
    $sink_count [llength $new_buffers] [llength $levels] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}
