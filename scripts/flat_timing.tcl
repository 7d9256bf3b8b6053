# Flat timing across both levels
#
# Two steps, chosen by FLAT_STEP:
#   export  in openroad: write one level's netlist from its database, and its wires, extracted when routed, else estimated
#   time    in sta: link the top over the partition's netlist, read both levels' parasitics, read the top SDC
#           in one mode at one corner, and report each partition's context, then again with each partition's
#           clock moved by the shifts in FLAT_SHIFTS
# scripts/flat_timing.sh runs both steps and judges the results that the time step writes.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------
# Export step

proc export_level {} {
  set database [need FLAT_DB]
  set netlist [need FLAT_NETLIST]
  set spef [need FLAT_SPEF]
  foreach file [list $database [need FLAT_LIB]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }

  # Read the database
  puts "flat_timing: reading $database"
  read_db $database
  read_liberty $::env(FLAT_LIB)
  if {[info exists ::env(FLAT_EXTRA_LIBS)]} {
    foreach lib $::env(FLAT_EXTRA_LIBS) {
      read_liberty $lib
    }
  }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

  # Leave out taps, fill and other cells without signal pins
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $netlist
  puts "flat_timing: wrote $netlist without [llength $physical] physical-only masters"

  # Extract a routed database's wires, else estimate them from global routes or placement
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need FLAT_RULES]
    write_spef $spef
    set source "extracted by OpenRCX with the platform's nominal rules"
  } elseif {[catch {estimate_parasitics -global_routing -spef_file $spef} message]} {
    puts "flat_timing: no global routes to estimate from ($message), estimating from placement"
    estimate_parasitics -placement -spef_file $spef
    set source "placement"
  } else {
    set source "global routes"
  }
  set file [open $spef.source w]
  puts $file $source
  close $file
  puts "flat_timing: wrote $spef, [expr {$routed ? "" : "an estimate from "}]$source"
}

# ----------------------------------------------------------------------
# Time step: common procedures

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# Worst path end of a search, or the empty string when it finds none
proc worst_end {side arguments} {
  set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Bring arrivals up to date after a change
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# Rising clock arrival at a pin, midway between early and late, in ns
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {([ns [$late arrival]] + [ns [$early arrival]]) / 2.0}]
}

proc arrival_edge {pin edge side} {
  update_arrivals
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [ns [$path arrival]]
}

# Write one result line
proc result {context section check slack {detail ""}} {
  global results shift_label
  if {$slack eq ""} {
    set status missing
    set shown "-"
  } else {
    set status [expr {$slack < 0 ? "fail" : "pass"}]
    set shown [format %.3f $slack]
  }
  puts $results [join [list $::corner $::mode $shift_label $context $section $check $shown $status $detail] "\t"]
  flush $results
  return $shown
}

# ----------------------------------------------------------------------
# Time step: the partition's pins, registers and clock entry

proc partition_pins {n direction} {
  set pins {}
  foreach pin [get_pins u_mpx$n/*] {
    if {[get_property $pin direction] ne $direction} continue
    if {[string match */clk_core [pin_name $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc registers_under {prefix clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [pin_name $pin]
    if {$prefix eq ""} {
      if {[string match u_mpx*/* $name]} continue
      if {[string match *sram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    } elseif {![string match $prefix* $name]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc register_cells {n} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match u_mpx$n/* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

# The top's driver of a partition's clock pin and the cell inputs inside that it feeds
proc clock_entry {n} {
  set outer [get_nets -of_objects [get_pins u_mpx$n/clk_core]]
  set driver ""
  foreach pin [get_pins -quiet -of_objects $outer] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $outer]
    if {[llength $port] != 1} {
      fail "no driver of u_mpx$n/clk_core"
    }
    set driver [sta::get_port_pin_error driver $port]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets u_mpx$n/clk_core]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    if {[string match *diode* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend loads $pin
  }
  if {![llength $loads]} {
    fail "u_mpx$n/clk_core reaches no cell inside"
  }
  return [list $driver $loads]
}

# Measure the derate that the timer applies to an assigned net delay, late and early
proc assigned_delay_scale {driver load} {
  set_assigned_delay -net -from $driver -to $load 1.0
  set scale {}
  foreach side {max min} {
    dict set scale $side [expr {[arrival_edge $load rise $side] - [arrival_edge $driver rise $side]}]
  }
  sta::remove_delay_slew_annotations
  return $scale
}

# Move a partition's clock: give each wire from the top's driver into the partition its own delay plus the shift,
# after the derate, by an assigned delay
proc move_clock {n shift} {
  global delay_scale
  lassign [clock_entry $n] driver loads
  set moves {}
  foreach load $loads {
    foreach edge {rise fall} {
      foreach side {max min} {
        set wire [expr {[arrival_edge $load $edge $side] - [arrival_edge $driver $edge $side]}]
        lappend moves [list $load $edge $side [expr {($wire + $shift) / [dict get $delay_scale $side]}]]
      }
    }
  }
  foreach move $moves {
    lassign $move load edge side value
    set_assigned_delay -net -$edge -$side -from $driver -to $load $value
  }
  return [llength $loads]
}

# Read the top SDC with the partitions' registers hidden from all_registers, so that its port budgets count from
# the mean arrival at the top's own registers, as at the top's sign-off, where each partition is a macro. With
# them, the reference register may lie inside a partition and move with its clock.
proc read_top_sdc {file} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set found {}
    foreach item [::sta::flat_all_registers {*}$args] {
      if {![string match u_mpx*/* [get_full_name $item]]} {
        lappend found $item
      }
    }
    return $found
  }
  set status [catch {read_sdc $file} message]
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  if {$status} {
    fail "reading $file: $message"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------
# Time step: report one context

proc report_section {context section check arguments full} {
  global report
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set end [worst_end $side $arguments]
  if {$end eq ""} {
    result $context $section $check "" "no constrained path"
    puts $report [format "  %-8s %-5s no constrained path: section missing" $section $check]
    return
  }
  set slack [ns [$end slack]]
  set from [pin_name [get_property $end startpoint]]
  set to [pin_name [$end pin]]
  set shown [result $context $section $check $slack "$from -> $to"]
  puts $report [format "  %-8s %-5s %8s ns  %s -> %s" $section $check $shown $from $to]
  if {$full} {
    lappend ::full_paths [list "$context $section $check" [capture [list sta::report_path_end $end]]]
  }
}

proc report_context {n full} {
  global report
  set context u_mpx$n
  set registers [register_cells $n]
  set inputs [partition_pins $n input]
  set outputs [partition_pins $n output]
  set fifo_registers [get_cells -quiet u_fifo$n.write_word*]
  puts $report "context $context: [llength $registers] registers, [llength $inputs] inputs, [llength $outputs] outputs"
  if {![llength $registers] || ![llength $inputs] || ![llength $outputs]} {
    foreach section {into out inside event} {
      foreach check {setup hold} {
        result $context $section $check "" "partition not linked"
      }
    }
    puts $report "  partition not linked: every section missing"
    return
  }
  foreach check {setup hold} {
    report_section $context into $check [list -through $inputs] $full
    report_section $context out $check [list -through $outputs] $full
    report_section $context inside $check [list -from $registers -to [get_cells u_mpx$n/*]] $full
    if {[llength $fifo_registers]} {
      report_section $context event $check [list -from $registers -through [get_pins u_mpx$n/event_data*] \
        -to $fifo_registers] $full
    } else {
      result $context event $check "" "no u_fifo$n.write_word registers"
      puts $report "  event    $check no u_fifo$n.write_word registers: section missing"
    }
  }
}

# Clock arrival of each partition's registers against the mean of the top's own
proc report_arrivals {} {
  global report
  update_arrivals
  set top [lmap pin [registers_under "" clk_core] {clock_arrival $pin}]
  set top [lsearch -all -inline -not -exact $top ""]
  if {![llength $top]} {
    for {set n 0} {$n < 4} {incr n} {
      result u_mpx$n arrival offset "" "no top register reached by clk_core"
    }
    puts $report "arrival: no top register reached by clk_core: section missing"
    return
  }
  set top_mean [mean $top]
  puts $report [format "arrival: %d top registers on clk_core, mean %.3f ns, from %.3f to %.3f ns" \
    [llength $top] $top_mean [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
  for {set n 0} {$n < 4} {incr n} {
    set own [lmap pin [registers_under u_mpx$n/ clk_core] {clock_arrival $pin}]
    set own [lsearch -all -inline -not -exact $own ""]
    if {![llength $own]} {
      result u_mpx$n arrival offset "" "no register reached by clk_core"
      puts $report "arrival: u_mpx$n has no register reached by clk_core: section missing"
      continue
    }
    set offset [expr {[mean $own] - $top_mean}]
    set early [expr {[tcl::mathfunc::min {*}$own] - $top_mean}]
    set late [expr {[tcl::mathfunc::max {*}$own] - $top_mean}]
    # Judge the mean offset against 0.3 ns as a slack
    set margin [expr {0.300 - abs($offset)}]
    set detail [format "mean %+.3f ns, registers %+.3f to %+.3f ns from the top's mean" $offset $early $late]
    result u_mpx$n arrival offset $margin $detail
    puts $report [format "arrival: u_mpx%d %d registers, mean %.3f ns, offset %+.3f ns (registers %+.3f to %+.3f), %.3f ns within the 0.300 ns plan" \
      $n [llength $own] [mean $own] $offset $early $late $margin]
  }
}

# Port budgets that the top leaves each partition, in the partition's own terms: for an input, its latest
# arrival at the first cell inside less the mean clock arrival at the partition's registers; for an output, the
# period plus that mean less its earliest required time at the driver inside. The largest of the four instances
# is the figure that the partition's constraints may budget. Written for reference, not judged here.
# Where a top port feeds the pin, or the pin feeds a top port, the delay between the two pins is written too:
# for an input, the arrival at the first cell inside less the arrival at the top port on the same path; for an
# output, the latest arrival at the top port less the latest arrival at the driver inside.
proc port_group {name} {
  foreach {pattern group} {bin_in* front_end fine_in* front_end event_* event cfg_rdata* config_out cfg_ack config_out
      cfg_* config_in shot_* config_in rst_core_n reset scan_in* scan scan_out* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Name of a top-level port, or the empty string for any other pin
proc top_port {pin} {
  set name [pin_name $pin]
  if {[string first / $name] >= 0 || [get_ports -quiet $name] eq ""} {
    return ""
  }
  return $name
}

proc report_budgets {file} {
  update_arrivals
  set period [get_property [get_clocks clk_core] period]
  set worst [dict create]
  set passing [dict create]
  set earliest [dict create]
  set top [lmap pin [registers_under "" clk_core] {clock_arrival $pin}]
  set top [lsearch -all -inline -not -exact $top ""]
  if {![llength $top]} {
    fail "budgets: no top register reached by clk_core"
  }
  set top_mean [mean $top]
  for {set n 0} {$n < 4} {incr n} {
    set own [lmap pin [registers_under u_mpx$n/ clk_core] {clock_arrival $pin}]
    set own [lsearch -all -inline -not -exact $own ""]
    if {![llength $own]} {
      fail "budgets: u_mpx$n has no register reached by clk_core"
    }
    set reference [mean $own]
    foreach direction {input output} {
      foreach pin [partition_pins $n $direction] {
        set port [lindex [split [pin_name $pin] /] end]
        regsub {\[[0-9]+\]$} $port {} base
        set group [port_group $base]
        set inner [get_nets -quiet u_mpx$n/$port]
        if {$inner eq ""} continue
        set figure ""
        set through ""
        set leaf_pins {}
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {[get_property $leaf is_hierarchical]} continue
          set leaf_direction [get_property $leaf direction]
          if {$leaf_direction eq $direction} {
            lappend leaf_pins $leaf
          }
          if {$direction eq "input" && $leaf_direction eq "input"} {
            foreach edge {rise fall} {
              set arrival [arrival_edge $leaf $edge max]
              if {$arrival eq ""} continue
              set value [expr {$arrival - $reference}]
              if {$figure eq "" || $value > $figure} { set figure $value }
              set path [sta::vertex_worst_arrival_path_rf [lindex [$leaf vertices] 0] $edge max]
              if {$path eq "NULL"} continue
              set start [$path start_path]
              if {$start eq "NULL" || [$start pin] eq "NULL"} continue
              set top_pin [top_port [$start pin]]
              if {$top_pin eq ""} continue
              set delay [expr {$arrival - [ns [$start arrival]]}]
              if {$through eq "" || $delay > [lindex $through 0]} { set through [list $delay $top_pin] }
            }
          } elseif {$direction eq "output" && $leaf_direction eq "output"} {
            set end [worst_end max [list -through $leaf]]
            if {$end eq ""} continue
            set slack [ns [$end slack]]
            set end_pin [$end pin]
            set latest ""
            foreach edge {rise fall} {
              set arrival [arrival_edge $leaf $edge max]
              if {$arrival eq ""} continue
              if {$latest eq "" || $arrival > $latest} { set latest $arrival }
              set value [expr {$period + $reference - ($arrival + $slack)}]
              if {$figure eq "" || $value > $figure} { set figure $value }
            }
            set top_pin [top_port $end_pin]
            if {$top_pin eq "" || $latest eq ""} continue
            foreach edge {rise fall} {
              set arrival [arrival_edge $end_pin $edge max]
              if {$arrival eq ""} continue
              set delay [expr {$arrival - $latest}]
              if {$through eq "" || $delay > [lindex $through 0]} { set through [list $delay $top_pin] }
            }
          }
        }
        set early [early_figure $leaf_pins $direction $top_mean]
        if {$early ne ""} {
          set key $group/$direction
          if {![dict exists $earliest $key] || [lindex $early 0] < [lindex [dict get $earliest $key] 0]} {
            dict set earliest $key [list [lindex $early 0] u_mpx$n/$port]
          }
        }
        if {$figure eq ""} continue
        set key $group/$direction
        if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $figure u_mpx$n/$port]
        }
        if {$through ne "" && (![dict exists $passing $key] || [lindex $through 0] > [lindex [dict get $passing $key] 0])} {
          dict set passing $key [list [lindex $through 0] [lindex $through 1] u_mpx$n/$port]
        }
      }
    }
  }
  set out [open $file w]
  puts $out "# group\tdirection\tworst delay from the partition's mean clock arrival (ns)\tpin\tworst delay between the top pin and the partition pin (ns)\ttop pin\tpartition pin"
  dict for {key item} $worst {
    lassign [split $key /] group direction
    set line [format "%s\t%s\t%.3f\t%s" $group $direction {*}$item]
    if {[dict exists $passing $key]} {
      append line [format "\t%.3f\t%s\t%s" {*}[dict get $passing $key]]
    } else {
      append line "\t-\t-\t-"
    }
    puts $out $line
  }
  close $out
  puts "flat_timing: wrote $file"

  regsub {_budgets\.tsv$} $file {_minimum.tsv} minimum_file
  set out [open $minimum_file w]
  puts $out "# group\tdirection\tlargest minimum budget honoured at no clock offset: earliest input arrival, or the mean less the latest output hold requirement, from the top registers' mean clock arrival (ns)\tpin"
  dict for {key item} $earliest {
    lassign [split $key /] group direction
    puts $out [format "%s\t%s\t%.3f\t%s" $group $direction {*}$item]
  }
  close $out
  puts "flat_timing: wrote $minimum_file"
}

# Earliest figure of a partition pin, in the partition's own terms with its registers clocked at the top registers'
# mean: for an input, the earliest arrival at the first cells inside less that mean; for an output, that mean less
# the latest time to which the top needs the data held, which is the earliest arrival at the driver inside less its
# hold slack. Each is the largest minimum budget that the top honours at no clock offset, so the partition's own
# offset, which any top may give up to the specification's limit, drops out of it.
proc early_figure {leaves direction reference} {
  set figure ""
  foreach leaf $leaves {
    if {$direction eq "input"} {
      foreach edge {rise fall} {
        set arrival [arrival_edge $leaf $edge min]
        if {$arrival eq ""} continue
        set value [expr {$arrival - $reference}]
        if {$figure eq "" || $value < $figure} { set figure $value }
      }
    } else {
      foreach edge {rise fall} {
        set arrival [arrival_edge $leaf $edge min]
        set slack [get_property $leaf slack_min_$edge]
        if {$arrival eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
        set value [expr {$reference - ($arrival - $slack)}]
        if {$figure eq "" || $value < $figure} { set figure $value }
      }
    }
  }
  if {$figure eq ""} {
    return ""
  }
  return [list $figure]
}

# ----------------------------------------------------------------------
# Time step

proc time_level {} {
  global report results shift_label corner mode delay_scale full_paths
  set corner [need FLAT_CORNER]
  set mode [need FLAT_MODE]
  set out [need FLAT_OUT]
  set shifts [need FLAT_SHIFTS]
  set files [dict create top_netlist [need FLAT_TOP_NETLIST] partition_netlist [need FLAT_PARTITION_NETLIST] \
    top_spef [need FLAT_TOP_SPEF] partition_spef [need FLAT_PARTITION_SPEF] lib [need FLAT_LIB] \
    sram_lib [need FLAT_SRAM_LIB] sdc [need FLAT_SDC]]
  dict for {key file} $files {
    if {![file readable $file]} {
      fail "cannot read $key $file"
    }
  }
  set name ${corner}_$mode
  set results [open $out/$name.tsv w]

  # Read one corner's cells and both netlists
  puts "flat_timing: $name: reading the $corner Liberty and both netlists"
  read_liberty [dict get $files lib]
  read_liberty [dict get $files sram_lib]
  read_verilog [dict get $files partition_netlist]
  read_verilog [dict get $files top_netlist]
  link_design mocoa_mpx
  set partitions [get_cells -quiet u_mpx*]
  if {[llength $partitions] != 4} {
    fail "the top has [llength $partitions] partitions, not 4"
  }
  foreach cell $partitions {
    if {[get_property $cell is_hierarchical] != 1} {
      fail "[get_full_name $cell] is not linked to the partition's netlist"
    }
  }

  # Read the parasitics, the partition's once for each instance
  puts "flat_timing: $name: reading [dict get $files top_spef]"
  read_spef [dict get $files top_spef]
  for {set n 0} {$n < 4} {incr n} {
    puts "flat_timing: $name: reading [dict get $files partition_spef] for u_mpx$n"
    read_spef -path u_mpx$n [dict get $files partition_spef]
  }

  # Read the top SDC in this mode, with the tree built
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  puts "flat_timing: $name: reading [dict get $files sdc] in mode $mode"
  read_top_sdc [dict get $files sdc]
  set_propagated_clock [all_clocks]

  # Count the pins on loaded nets that the parasitics leave out
  set listing [capture {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set unloaded 0
  foreach line [split $listing "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq "" && [get_ports -quiet $driver] ne ""} {
      set pin [sta::get_port_pin_error driver [get_ports $driver]]
    }
    if {$pin eq ""} {
      fail "unparsed line in the parasitic annotation report: $line"
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
          incr loads
        }
      }
    }
    if {$loads} {
      incr unannotated
      puts "flat_timing: $driver, on a net with $loads loads, has no parasitics"
    } else {
      incr unloaded
    }
  }
  puts "flat_timing: $name: $unannotated pins on loaded nets without parasitics, $unloaded unloaded pins left out"

  # Measure the derate on assigned delays at u_mpx0's clock entry
  lassign [clock_entry 0] driver loads
  set delay_scale [assigned_delay_scale $driver [lindex $loads 0]]
  puts [format "flat_timing: %s: assigned net delays are derated by %.3f late and %.3f early" $name \
    [dict get $delay_scale max] [dict get $delay_scale min]]

  foreach shift $shifts {
    set shift_label [format %+.1f $shift]
    if {$shift == 0} {
      set shift_label 0
      set file $out/$name.rpt
    } else {
      set file $out/${name}_$shift_label.rpt
    }
    set report [open $file w]
    set full_paths {}
    puts $report "Flat timing of mocoa_mpx, corner $corner, mode $mode, partition clock moved by $shift_label ns"
    puts $report ""
    dict for {key path} $files {
      puts $report [format "%-18s %s" $key $path]
    }
    puts $report [format "%-18s %s" parasitics [need FLAT_PARASITICS_NOTE]]
    puts $report [format "%-18s %s" stages [need FLAT_STAGES]]
    puts $report [format "%-18s %d" unannotated $unannotated]
    puts $report ""
    puts $report "Setup covers every late check (setup, recovery, clock gating) and hold every early one."
    puts $report "into: through the partition's inputs; out: through its outputs; inside: from its registers to its cells;"
    puts $report "event: from its registers through event_data to u_fifoN.write_word."
    puts $report "Port budgets count from the mean arrival at the top's own registers, as at the top's sign-off."
    puts $report ""
    if {$unannotated > 0} {
      result all parasitics annotated "" "$unannotated pins on loaded nets without parasitics"
      puts $report "parasitics: $unannotated pins on loaded nets without parasitics (listed in the log): section missing"
    }

    if {$shift == 0} {
      report_arrivals
      report_budgets $out/${name}_budgets.tsv
      puts $report ""
    }
    for {set n 0} {$n < 4} {incr n} {
      if {$shift != 0} {
        update_arrivals
        set before [mean [lmap pin [registers_under u_mpx$n/ clk_core] {clock_arrival $pin}]]
        set moved [move_clock $n $shift]
        update_arrivals
        set after [mean [lmap pin [registers_under u_mpx$n/ clk_core] {clock_arrival $pin}]]
        puts $report [format "u_mpx%d clock moved on %d wires: register mean from %.3f to %.3f ns, by %+.3f ns" \
          $n $moved $before $after [expr {$after - $before}]]
        if {abs($after - $before - $shift) > 0.005} {
          result u_mpx$n shift measured "" [format "moved by %+.3f ns, not %s" [expr {$after - $before}] $shift_label]
        }
      }
      puts "flat_timing: $name: shift $shift_label ns, context u_mpx$n"
      report_context $n [expr {$shift == 0}]
      if {$shift != 0} {
        sta::remove_delay_slew_annotations
      }
    }

    # Report the whole design for reference, with no clock moved
    puts $report ""
    foreach check [expr {$shift == 0 ? {setup hold} : {}}] {
      set end [worst_end [expr {$check eq "setup" ? "max" : "min"}] {}]
      if {$end ne ""} {
        puts $report [format "whole design %-5s %8.3f ns at %s (not judged here)" $check [ns [$end slack]] [pin_name [$end pin]]]
      }
    }

    # Print the worst paths in full
    foreach item $full_paths {
      lassign $item title text
      puts $report ""
      puts $report "---- $title"
      puts $report $text
    }
    close $report
    puts "flat_timing: $name: wrote $file"
  }
  close $results
  puts "flat_timing: $name: done"
}

# Capture what a command prints
proc ::capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

switch -- [need FLAT_STEP] {
  export { export_level }
  time { time_level }
  default { fail "unknown step $::env(FLAT_STEP)" }
}
