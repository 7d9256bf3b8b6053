# Netlist figures for the view check

proc fail {message} {
  puts "views_check: FAIL $message"
  exit 1
}

foreach name {VIEWS_LEVEL VIEWS_CORNER VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)

# Load the routed netlist on sign-off's extraction
foreach lib $::env(VIEWS_LIBS) {
  if {![file readable $lib]} {
    fail "cannot read Liberty $lib"
  }
  read_liberty $lib
}
foreach file [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_verilog $::env(VIEWS_NETLIST)
if {![link_design $level]} {
  fail "cannot link $level"
}
if {![read_spef $::env(VIEWS_SPEF)]} {
  fail "cannot read $::env(VIEWS_SPEF)"
}

# Read the constraints with plain clock references
# The port budgets would count from a register clock pin once the tree is marked built, and a Liberty view has no
# such pin, so the SDC is read as before the tree and the clocks are then propagated. Every figure below is a
# difference of arrivals, so the budgets themselves drop out.
unset -nocomplain ::clock_tree_built
unset -nocomplain ::env(MPX_TIMING_VIEW)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file rootname $::env(VIEWS_OUT)].sdc
sta::worst_slack_cmd max

set out [open $::env(VIEWS_OUT) w]
puts $out "# kind\tport\tclock\ttransition\tvalue (ns)"

proc emit {kind port clock transition value} {
  puts $::out [format "%s\t%s\t%s\t%s\t%.5f" $kind $port $clock $transition $value]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Record the ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t\t[get_property $port direction]\t0"
}

# Worst arrival at a pin from one clock: {rise|fall} {min|max}
proc clock_arrival {pin clock rf side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
    if {$name ne $clock} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Measure the driver's delay at each clock port
# The driving cell's delay lands between the port and its first load. The view counts the clock from its pin, so
# that delay, with the few microns of wire to the first buffer, is taken off every clock arrival below.
set drive {}
dict for {port clock} $clock_ports {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    fail "clock port $port has no net of its own name"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} {
    fail "clock port $port drives no pin"
  }
  foreach rf {rise fall} {
    foreach side {min max} {
      set least ""
      foreach load $loads {
        set time [clock_arrival $load $clock $rf $side]
        if {$time ne "" && ($least eq "" || $time < $least)} {
          set least $time
        }
      }
      if {$least eq ""} {
        fail "no $rf clock arrival after port $port"
      }
      dict set drive $clock $rf $side $least
      emit clock_drive $port $clock $rf/$side $least
    }
  }
}

# Measure the clock arrival at the register clock pins
# Macros, such as the partitions at the top, are listed pin by pin, since their own trees continue inside them.
set macro_cells {}
foreach lib [get_libs *] {
  if {[get_property $lib filename] eq [lindex $::env(VIEWS_LIBS) 0]} continue
  foreach cell [get_lib_cells [get_name $lib]/*] {
    dict set macro_cells [get_name $cell] 1
  }
}
set registers [sta::all_registers -clock_pins]
puts "views_check: $level $corner, [llength $registers] register clock pins"
dict for {port clock} $clock_ports {
  foreach rf {rise fall} {
    set early ""
    set late ""
    foreach pin $registers {
      set min [clock_arrival $pin $clock $rf min]
      set max [clock_arrival $pin $clock $rf max]
      if {$min eq "" || $max eq ""} continue
      set min [expr {$min - [dict get $drive $clock $rf min]}]
      set max [expr {$max - [dict get $drive $clock $rf max]}]
      set instance [$pin instance]
      set cell [get_property [get_cells [get_full_name $instance]] ref_name]
      if {[dict exists $macro_cells $cell]} {
        set name [get_full_name $pin]
        emit macro_cell $name $clock $cell 0
        emit macro_clock_min $name $clock $rf $min
        emit macro_clock_max $name $clock $rf $max
        continue
      }
      if {$early eq "" || $min < $early} {
        set early $min
      }
      if {$late eq "" || $max > $late} {
        set late $max
      }
    }
    if {$early eq ""} {
      fail "clock $clock reaches no register clock pin on a $rf edge"
    }
    emit register_clock_min $port $clock $rf $early
    emit register_clock_max $port $clock $rf $late
  }
}

# Time from the port pin onwards
# The driving cell's delay sits between the port and its first load, so it is taken as the arrival at the
# second point of the path less the first.
proc port_drive {path_end} {
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    return 0.0
  }
  return [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc port_arrival {path_end} {
  set points [get_property $path_end points]
  return [get_property [lindex $points 0] arrival]
}

proc target_clock_name {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

# Capture clock latency from the clock pin, without the driver
proc capture_latency {path_end side} {
  set latency [ns [$path_end target_clk_delay]]
  set clock [target_clock_name $path_end]
  set edge [[$path_end target_clk_edge] transition]
  if {$latency == 0.0 || ![dict exists $::drive $clock]} {
    return $latency
  }
  set edge_name [expr {$edge eq "^" || $edge eq "rise" ? "rise" : "fall"}]
  return [expr {$latency - [dict get $::drive $clock $edge_name $side]}]
}

# Measure setup and hold of every input against each clock it reaches
# Search once for each capture clock, because the max-delay ends of every clock share one path group, of which
# a search keeps only the worst. Each search frees the path ends of the one before.
set inputs 0
foreach port [get_ports -quiet * -filter "direction==input"] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  incr inputs
  foreach rf {rise fall} {
    foreach capture [all_clocks] {
      set ends [find_timing_paths -${rf}_from $port -to $capture -path_delay min_max -group_path_count 1 \
        -endpoint_path_count 1]
      # List every register under a max delay, whose worst slack ignores the capture latency
      if {1 in [lmap path_end $ends {$path_end is_path_delay}]} {
        set ends [find_timing_paths -${rf}_from $port -to $capture -path_delay min_max -group_path_count 100000 \
          -endpoint_path_count 1]
      }
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} continue
        set clock [target_clock_name $path_end]
        if {$clock eq ""} continue
        set max [expr {[$path_end min_max] eq "max"}]
        set side [expr {$max ? "min" : "max"}]
        set data [expr {[ns [$path_end data_arrival_time]] - [port_arrival $path_end] - [port_drive $path_end]}]
        set latency [capture_latency $path_end $side]
        set margin [ns [$path_end margin]]
        if {[$path_end is_output_delay]} {
          emit [expr {$max ? "comb_max" : "comb_min"}] $name $clock $rf $data
        } elseif {$max} {
          emit setup $name $clock $rf [expr {$data - $latency + $margin}]
        } else {
          emit hold $name $clock $rf [expr {$latency - $data + $margin}]
        }
      }
    }
  }
}

# Measure the clock to output of every output
set launch_pins [sta::all_registers -clock_pins]
set outputs 0
foreach port [get_ports -quiet * -filter "direction==output"] {
  set name [get_full_name $port]
  incr outputs
  foreach rf {rise fall} {
    set ends [find_timing_paths -from $launch_pins -${rf}_to $port -path_delay min_max -group_path_count 1 \
      -endpoint_path_count 1]
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} continue
      set clock [get_name [get_property $path_end startpoint_clock]]
      set side [$path_end min_max]
      set value [ns [$path_end data_arrival_time]]
      if {[dict exists $drive $clock]} {
        set value [expr {$value - [dict get $drive $clock rise $side]}]
      }
      emit output_$side $name $clock $rf $value
    }
  }
}

# Count the drivers that the SPEF leaves without parasitics, and those of them that drive a pin
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
    incr loaded
    puts "views_check: $name drives a pin without parasitics"
  }
}
puts $out "annotation\t\t\tunannotated_drivers\t$unannotated"
puts $out "annotation\t\t\tloaded_unannotated_drivers\t$loaded"

close $out
puts "views_check: $level $corner wrote $inputs inputs and $outputs outputs to $::env(VIEWS_OUT)"
