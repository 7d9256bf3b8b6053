# Partition clock latency

# Shortest or longest rising clock tree path of the partition's clock pin in a timing view, read line by line
# (one regular expression over the whole view backtracks for minutes)
proc view_insertion {lib_file kind} {
  set key $lib_file/$kind
  if {[info exists ::view_insertion_cache($key)]} {
    return $::view_insertion_cache($key)
  }
  set file [open $lib_file]
  set in_pin 0
  set in_arc 0
  set in_rise 0
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set in_pin [expr {$name eq "clk_core"}]
      set in_arc 0
      set in_rise 0
      continue
    }
    if {!$in_pin} continue
    if {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set in_arc [expr {$type eq "${kind}_clock_tree_path"}]
    } elseif {$in_arc && [regexp {^\s*cell_rise} $line]} {
      set in_rise 1
    } elseif {$in_arc && $in_rise && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      break
    }
  }
  close $file
  if {$value eq ""} {
    fail "no ${kind}_clock_tree_path on clk_core in $lib_file"
  }
  set ::view_insertion_cache($key) $value
  return $value
}

# Pin latency plus the view's shortest and longest insertion delay, against the mean arrival at the top's own
# registers
proc report_partition_latency {stage} {
  sta::worst_slack -max
  set views [dict create ss $::env(MPX_LIB) ff $::env(MPX_FAST_LIB)]
  set worst 0.0
  foreach corner {ss ff} {
    set mean [mean_clock_arrival clk_core $corner]
    set shortest [view_insertion [dict get $views $corner] min]
    set longest [view_insertion [dict get $views $corner] max]
    foreach partition [instances_of mpx_macropixel] {
      set pin [get_pins [$partition getName]/clk_core]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set latency [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
      set early [expr {$latency + $shortest - $mean}]
      set late [expr {$latency + $longest - $mean}]
      set worst [expr {max($worst, abs($early), abs($late))}]
      puts [format "%s: %s %s/clk_core %.3f ns + view insertion %.3f to %.3f ns, top registers' mean %.3f ns, offset %+.3f to %+.3f ns" \
        $stage $corner [$partition getName] $latency $shortest $longest $mean $early $late]
    }
  }
  puts [format "%s: largest partition offset %.3f ns against a limit of 0.300 ns (estimate from the view), %s" \
    $stage $worst [expr {$worst <= 0.300 ? "met" : "missed"}]]
}
