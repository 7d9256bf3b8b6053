# Timing view corrections

proc view_ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Set every derate to 1.0
proc clear_derates {} {
  unset_timing_derate
  sta::worst_slack_cmd max
}

# Measure setup and hold of every input against each clock, as {port rise|fall clock setup|hold} in ns
# Each figure is the data delay from the pin less the capture clock's latency from its clock pin, plus the check,
# worst over the registers, as write_timing_model counts it. Each search names its capture clock, because the
# max-delay ends of every clock share one path group, and lists every register under a max delay, since the worst
# slack there ignores the capture latency.
proc input_checks {} {
  sta::worst_slack_cmd max
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach port [get_ports -filter "direction==input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach clock [all_clocks] {
        set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max -group_path_count 1 \
          -endpoint_path_count 1]
        if {1 in [lmap path_end $ends {$path_end is_path_delay}]} {
          set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max -group_path_count 100000 \
            -endpoint_path_count 1]
        }
        foreach path_end $ends {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
          set target [$path_end target_clk]
          if {$target eq "NULL" || $target eq ""} continue
          set start [get_property [lindex [get_property $path_end points] 0] arrival]
          set data [expr {[view_ns [$path_end data_arrival_time]] - $start}]
          set latency [view_ns [$path_end target_clk_delay]]
          set margin [view_ns [$path_end margin]]
          if {[$path_end min_max] eq "max"} {
            set key [list $name $rf [get_name $target] setup]
            set value [expr {$data - $latency + $margin}]
          } else {
            set key [list $name $rf [get_name $target] hold]
            set value [expr {$latency - $data + $margin}]
          }
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }
  return $found
}

# Read the scalar clock tree paths of a Liberty file, as {cell pin min|max rise|fall} in the file's unit
proc liberty_clock_trees {path} {
  set found {}
  set cell ""
  set pin ""
  set side ""
  set edge ""
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set cell $name
      set pin ""
      set side ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set side ""
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)} $line -> type]} {
      set side [expr {$type in {min_clock_tree_path max_clock_tree_path} ? [string range $type 0 2] : ""}]
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\s*\(\s*(\w*)\s*\)} $line -> transition template]} {
      if {$template ne "scalar"} {
        close $handle
        error "$path: clock tree path of $cell/$pin is a table, not a scalar"
      }
      set edge $transition
    } elseif {$side ne "" && $edge ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> value]} {
      dict set found [list $cell $pin $side $edge] $value
      set edge ""
    }
  }
  close $handle
  return $found
}

# Earliest or latest arrival of one clock at a pin, with the sink edge equal to the clock edge
proc sink_arrival {pin clock rf side} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$rf eq "rise" ? "^" : "v"}]
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} continue
    if {$name ne $clock || $edge ne $mark} continue
    set time [view_ns [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Measure a clock's insertion over its sinks, as {min|max rise|fall} in ns
# A sink is every register clock pin, the SRAMs' and the partitions' included, and a macro's own clock tree path
# from its view is added to the arrival at its pin.
proc clock_insertion {clock trees} {
  sta::worst_slack_cmd max
  set found {}
  set sinks 0
  set macros 0
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [lindex [split [get_full_name $pin] /] end]
    set reached 0
    foreach rf {rise fall} {
      foreach side {min max} {
        set time [sink_arrival $pin $clock $rf $side]
        if {$time eq ""} continue
        set reached 1
        if {[dict exists $trees [list $cell $port $side $rf]]} {
          set time [expr {$time + [dict get $trees [list $cell $port $side $rf]]}]
        }
        set key [list $side $rf]
        if {![dict exists $found $key] || ($side eq "max" && $time > [lindex [dict get $found $key] 0])
            || ($side eq "min" && $time < [lindex [dict get $found $key] 0])} {
          dict set found $key [list $time [get_full_name $pin]]
        }
      }
    }
    incr sinks $reached
    if {$reached && [dict exists $trees [list $cell $port max rise]]} {
      incr macros
    }
  }
  foreach side {min max} {
    foreach rf {rise fall} {
      if {![dict exists $found [list $side $rf]]} {
        error "clock $clock reaches no sink on a $rf edge"
      }
      lassign [dict get $found [list $side $rf]] time pin
      puts [format "view_checks: %s %s %s insertion %.3f ns at %s" $clock $side $rf $time $pin]
    }
  }
  puts "view_checks: $clock reaches $sinks sinks, $macros of them with a clock tree path of their own"
  return [dict map {key value} $found {lindex $value 0}]
}

# Rewrite the clock tree paths of a clock pin in a view
proc write_clock_insertion {path port insertion} {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set side ""
  set edge ""
  set written 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set inside [expr {$name eq $port}]
      set side ""
    } elseif {$inside && [regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense] && $sense ne "positive_unate"} {
      error "$path: $port has a $sense clock tree path"
    } elseif {$inside && [regexp {^\s*timing_type\s*:\s*"?(\w+)} $line -> type]} {
      set side [expr {$type in {min_clock_tree_path max_clock_tree_path} ? [string range $type 0 2] : ""}]
    } elseif {$inside && $side ne "" && [regexp {^\s*cell_(rise|fall)\s*\(\s*scalar\s*\)} $line -> transition]} {
      set edge $transition
    } elseif {$inside && $side ne "" && $edge ne "" && [regexp {^(\s*values\s*\(\s*")[^"]+(".*)$} $line -> head tail]} {
      set line [format "%s%.5f%s" $head [dict get $insertion [list $side $edge]] $tail]
      set edge ""
      incr written
    }
    lappend result $line
  }
  if {$written != 4} {
    error "$path: $port has $written of its four clock tree path values"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
}

# Drop or shift the check arcs of a view
# timed is a dict whose keys {port rise|fall clock setup|hold} are the checks that the constraints keep, or "all";
# each other constraint goes, and a timing group that loses every one goes with it. shift maps such keys to the ns
# that their value moves by. Returns {dropped keys, shifted count, keys left as they were}.
proc edit_view_checks {path timed shift} {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set result {}
  set pin ""
  set group {}
  set depth 0
  set dropped {}
  set shifted 0
  set unchanged {}
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set pin $name
      }
      if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend result $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set text [join $group "\n"]
    set group {}
    set type ""
    regexp {timing_type\s*:\s*"?(\w+)} $text -> type
    if {$type ni {setup_rising hold_rising}} {
      if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
        error "$path: $pin has a $type check, which view_checks.tcl does not edit"
      }
      lappend result $text
      continue
    }
    if {![regexp {related_pin\s*:\s*"([^"]+)"} $text -> clock]} {
      error "$path: $pin has a $type check without a related pin"
    }
    set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
    set kept 0
    set edited {}
    set skip 0
    foreach row [split $text "\n"] {
      if {[regexp {^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{} $row -> rf template]} {
        if {$template ne "scalar"} {
          error "$path: $kind of $pin to $clock is a table, not a scalar"
        }
        set key [list $pin $rf $clock $kind]
        set skip [expr {$timed ne "all" && ![dict exists $timed $key]}]
        if {$skip} {
          lappend dropped $key
        } else {
          incr kept
        }
      } elseif {!$skip && [regexp {^(\s*values\s*\(\s*")([^"]+)(".*)$} $row -> head value tail]} {
        if {[dict exists $shift $key]} {
          set row [format "%s%.5f%s" $head [expr {$value + [dict get $shift $key]}] $tail]
          incr shifted
        } else {
          lappend unchanged $key
        }
      }
      if {!$skip} {
        lappend edited $row
      } elseif {[regexp {^\s*\}\s*$} $row]} {
        set skip 0
      }
    }
    if {$kept > 0} {
      lappend result [join $edited "\n"]
    }
  }
  if {$depth != 0} {
    error "$path: unbalanced braces"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  return [list $dropped $shifted $unchanged]
}

# Derates' share of each check, from its figures with the constraints' derates and without
proc derate_shares {derated underated} {
  set shares {}
  dict for {key value} $derated {
    if {[dict exists $underated $key]} {
      dict set shares $key [expr {$value - [dict get $underated $key]}]
    }
  }
  return $shares
}

# Report the largest share of each kind
proc report_shares {shares} {
  foreach kind {setup hold} {
    set worst ""
    dict for {key value} $shares {
      if {[lindex $key 3] ne $kind} continue
      if {$worst eq "" || abs($value) > abs([lindex $worst 1])} {
        set worst [list $key $value]
      }
    }
    if {$worst ne ""} {
      lassign $worst key value
      puts [format "view_checks: largest %s share %+.3f ns at %s %s to %s" $kind $value {*}[lrange $key 0 2]]
    }
  }
}
