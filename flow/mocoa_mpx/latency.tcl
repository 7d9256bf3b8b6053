# Partition clock latency

# Shortest or longest rising clock tree path of the partition's clock pin in a timing view
proc view_insertion {lib_file kind} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {pin\("?clk_core"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
    return 0.0
  }
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $pin_text -> value]} {
    return 0.0
  }
  return $value
}

# Pin latency plus the view's shortest and longest insertion delay, against the mean arrival at the top's own
# registers
proc report_partition_latency {stage} {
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
