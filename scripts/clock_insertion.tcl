# Clock insertion delay of the top

proc fail {message} {
  puts "clock_insertion: FAIL $message"
  exit 1
}

foreach name {CLOCK_LIB CLOCK_SRAM_LIB CLOCK_TOP_NETLIST CLOCK_PARTITION_NETLIST CLOCK_TOP_SPEF CLOCK_PARTITION_SPEF
    CLOCK_SDC CLOCK_CORNER CLOCK_OUT CLOCK_SLEW_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Load both levels flat at one corner
read_liberty $::env(CLOCK_LIB)
read_liberty $::env(CLOCK_SRAM_LIB)
read_verilog $::env(CLOCK_PARTITION_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design mocoa_mpx
read_spef $::env(CLOCK_TOP_SPEF)
for {set n 0} {$n < 4} {incr n} {
  read_spef -path u_mpx$n $::env(CLOCK_PARTITION_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Rising arrival at a clock pin, early and late
# The earliest and latest columns carry the 5% derates; the mean and spread use the midway arrival, as the
# sign-off's port budgets do.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  return [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
}

# Sort each clock's sinks into the top's registers, the SRAMs and each partition
set out [open $::env(CLOCK_OUT) w]
puts $out "# clock\tsinks\tcount\tearliest (ns)\tmean (ns)\tlatest (ns)\tspread of the midway arrivals (ns)"
set sink_group [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(u_mpx[0-3])/} $name -> instance]} {
      set group $instance
    } elseif {[string match *sram* $ref]} {
      set group sram
    } else {
      set group top
    }
    dict set sink_group $name $group
    set times [arrivals $pin]
    if {![llength $times]} {
      fail "$clock_name reaches $name without an arrival"
    }
    dict lappend groups $group $times
    dict lappend groups all $times
  }
  if {![dict exists $groups all]} {
    fail "$clock_name reaches no register"
  }
  foreach group {top sram u_mpx0 u_mpx1 u_mpx2 u_mpx3 all} {
    if {![dict exists $groups $group]} continue
    set early [lmap pair [dict get $groups $group] {lindex $pair 0}]
    set late [lmap pair [dict get $groups $group] {lindex $pair 1}]
    set middle [lmap a $early b $late {expr {($a + $b) / 2.0}}]
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / double([llength $middle])}]
    set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $clock_name $group [llength $middle] $first $mean $last \
      $spread]
  }
  set joint($clock_name) [concat {*}[lmap group {top sram} {
    expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}
  }]]
}
close $out
puts "clock_insertion: wrote $::env(CLOCK_OUT) at $::env(CLOCK_CORNER)"

# Worst late transition at a pin, rise or fall
proc worst_slew {pin} {
  if {![llength [$pin vertices]]} {
    fail "[get_full_name $pin] has no slew"
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.0} {
    fail "[get_full_name $pin] has no slew"
  }
  return $slew
}

# Leaf pin that drives the net of a pin
proc driver_of {pin} {
  if {[$pin is_driver]} {
    return $pin
  }
  set iterator [$pin connected_pin_iterator]
  set driver {}
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $iterator finish
  if {$driver eq {}} {
    fail "no driver on the net of [get_full_name $pin]"
  }
  return $driver
}

# Whether a top clock net feeds the partitions' clock pins and nothing else
# Loads that carry no clock onward and are no sink, such as antenna diodes, do not decide.
proc feeds_partitions_only {driver clock_name} {
  set key "$clock_name [get_full_name $driver]"
  if {[info exists ::partitions_only($key)]} {
    return $::partitions_only($key)
  }
  set result 1
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {![$load is_leaf] || ![$load is_load]} continue
    set name [get_full_name $load]
    if {[regexp {^u_mpx[0-3]/} $name]} continue
    if {[dict exists $::sink_group $name]} {
      set result 0
      break
    }
    foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
      if {$clock_name in [lmap clock [get_property $output clocks] {get_name $clock}]
          && ![feeds_partitions_only $output $clock_name]} {
        set result 0
      }
    }
    if {!$result} break
  }
  $iterator finish
  set ::partitions_only($key) $result
  return $result
}

# Gather every leaf pin of each clock network
puts "clock_insertion: tracing the clock networks"
set network [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend network [get_name $clock] $pin
  }
}

# Sort each pin into its group and keep the worst
# A pin inside a partition that sits on a net driven from the top, such as the input of the partition's first
# buffer, counts with the top's nets, because that slew is what the top delivers to the partition.
set groups {top_to_partitions top_tree partition_tree top_registers sram partition_registers}
set sink_kinds {top top_registers sram sram}
set slews [open $::env(CLOCK_SLEW_OUT) w]
puts $slews "# clock\tgroup\tpins\tworst pin\tworst late transition, rise or fall (ns)"
foreach group $groups {
  set worst(all,$group) {}
  set count(all,$group) 0
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $network $clock_name]} {
    fail "$clock_name has no clock network"
  }
  foreach group $groups {
    set worst($clock_name,$group) {}
    set count($clock_name,$group) 0
  }
  foreach pin [dict get $network $clock_name] {
    set name [get_full_name $pin]
    if {[dict exists $sink_group $name]} {
      set kind [dict get $sink_group $name]
      set group [expr {[dict exists $sink_kinds $kind] ? [dict get $sink_kinds $kind] : "partition_registers"}]
    } else {
      set driver [driver_of $pin]
      if {[regexp {^u_mpx[0-3]/} [get_full_name $driver]]} {
        set group partition_tree
      } elseif {[feeds_partitions_only $driver $clock_name]} {
        set group top_to_partitions
      } else {
        set group top_tree
      }
    }
    set slew [worst_slew $pin]
    foreach key [list $clock_name,$group all,$group] {
      incr count($key)
      if {$worst($key) eq {} || $slew > [lindex $worst($key) 1]} {
        set worst($key) [list $name $slew]
      }
    }
  }
  if {$count($clock_name,top_to_partitions) + $count($clock_name,top_tree) == 0} {
    fail "$clock_name has no tree at the top"
  }
}

# Write the worst pin of each group, by clock and over all clocks
# A clock that does not reach a group is shown with a dash, while a group that no clock reaches fails.
foreach clock_name [concat [lmap clock [all_clocks] {get_name $clock}] all] {
  foreach group $groups {
    if {$worst($clock_name,$group) eq {}} {
      if {$clock_name eq "all"} {
        fail "group $group is empty"
      }
      puts $slews [format "%s\t%s\t0\t-\t-" $clock_name $group]
      continue
    }
    lassign $worst($clock_name,$group) name slew
    puts $slews [format "%s\t%s\t%d\t%s\t%.3f" $clock_name $group $count($clock_name,$group) $name $slew]
  }
}

# Spread of the top registers and SRAM clock pins together
puts $slews "# clock\tsinks\tcount\tspread of the midway arrivals (ns)"
foreach clock_name [lsort [array names joint]] {
  if {![llength $joint($clock_name)]} continue
  set middle [lmap pair $joint($clock_name) {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  puts $slews [format "%s\ttop+sram\t%d\t%.3f" $clock_name [llength $middle] $spread]
}
close $slews
puts "clock_insertion: wrote $::env(CLOCK_SLEW_OUT) at $::env(CLOCK_CORNER)"
