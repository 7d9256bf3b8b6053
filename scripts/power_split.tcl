# Clock network power

proc fail {message} {
  puts "power_split: FAIL $message"
  exit 1
}

foreach name {POWER_RUN POWER_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set run $::env(POWER_RUN)
set here $run/power

# Take the inputs that the sign-off's power step named
namespace eval ::so {}
if {[catch {open $here/power.tcl} channel]} {
  fail "cannot read $here/power.tcl"
}
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $channel
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    fail "$here/power.tcl names no $name"
  }
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate $here/ports.sdc $here/mode.sdc \
    $here/instances.tsv]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Load the design as the power step does
puts "power_split: loading $::so::odb"
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $here/ports.sdc
source $::so::annotate

# Power of every leaf instance
puts "power_split: computing the power of every instance"
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
foreach inst $instances {
  set name [get_full_name $inst]
  set power($name) [lrange [sta::instance_power $inst $scene] 0 3]
  set cell($name) [get_property $inst ref_name]
}

# Internal power of each register's clock pin
# OpenSTA gives internal power per instance only. The register is computed again with the toggle rate of every pin
# but the clock set to zero, so only the clock pin's tables remain. The duty cycles are kept, so that each state
# condition is weighed as in the full run.
puts "power_split: computing the register clock pins"
set registers [all_registers -cells]
set srams [get_cells -quiet -filter "ref_name =~ *sram*" *]
if {![llength $registers]} {
  fail "no register"
}
# Setting an activity makes OpenSTA redo the whole design at the next query, so every register is set first.
# The SRAM's clock pins are no register clocks to OpenSTA, so they are kept by name.
foreach inst [concat $registers $srams] {
  if {[get_property $inst ref_name] eq "mpx_macropixel"} continue
  set sram [string match *sram* [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    if {$sram && [regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      if {[$pin net] eq "NULL"} continue
      fail "$key has no activity in $::so::annotate"
    }
    sta::set_power_pin_activity $pin 0.0 [lindex $::so::activity($key) 1]
  }
}
set above 0
set excess 0.0
foreach inst [concat $registers $srams] {
  set name [get_full_name $inst]
  if {[get_property $inst ref_name] eq "mpx_macropixel"} continue
  set clock_pin($name) [lindex [sta::instance_power $inst $scene] 0]
  if {$clock_pin($name) > [lindex $power($name) 0]} {
    incr above
    set excess [expr {$excess + $clock_pin($name) - [lindex $power($name) 0]}]
  }
}
puts [format "power_split: %d registers have more clock pin power than internal power, by %.4f mW in all" $above \
  [expr {$excess * 1e3}]]

# Find the clock network under the run's own constraints
puts "power_split: tracing the clock network in $here/mode.sdc"
source $here/mode.sdc

# Net of a clock port
proc port_net {source} {
  set net [get_nets -quiet [get_full_name $source]]
  if {![llength $net]} {
    fail "no net on clock port [get_full_name $source]"
  }
  return $net
}

# Walk each clock from its port through the cells that pass it on, and stop at registers, SRAMs and partitions.
# The tree builder's dummy loads pass the clock to no net, but they belong to the tree.
# Letting OpenSTA's clock network decide alone would run through the SRAMs' clock-to-output arcs into data logic.
foreach inst [concat $registers $srams] {
  set sink([get_full_name $inst]) 1
}
set tree_count 0
set tree_cells [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [port_net $source]
  }
}
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$load instance]
    set name [get_full_name $inst]
    if {[info exists sink($name)] || [info exists tree($name)] || $cell($name) eq "mpx_macropixel"} continue
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {![llength [get_property $output clocks]]} continue
      if {![info exists tree($name)]} {
        set tree($name) 1
        incr tree_count
        dict incr tree_cells $cell($name)
      }
      if {[$output net] ne "NULL"} {
        lappend front [$output net]
      }
    }
  }
}
puts "power_split: tree cells by type: [dict get $tree_cells]"
if {!$tree_count} {
  fail "no clock tree in $here/mode.sdc"
}

# Switching power of each clock port's net
# The port has no instance of its own, so this power is outside the sign-off's instance table.
set port_power 0.0
set supply [[[lindex [get_libs sky130_fd_sc_hd__*] 0] default_operating_conditions] voltage]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    if {![info exists ::so::activity($port_name)]} {
      fail "clock port $port_name has no activity"
    }
    set density [lindex $::so::activity($port_name) 0]
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name [port_net $source]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *(?:[0-9.eE+]+-)?([0-9.eE+]+)} $report -> load]} {
      fail "no capacitance for the net of clock port $port_name"
    }
    set load [expr {$load * 1e-12}]
    set port_power [expr {$port_power + 0.5 * $load * $supply * $supply * $density}]
    puts [format "power_split: clock port %s carries %.4f pF at %.4g toggles per second" $port_name \
      [expr {$load * 1e12}] $density]
  }
}

# Add up by part
set part(tree) 0.0
set part(registers) 0.0
set part(srams) 0.0
set part(partitions) 0.0
set total 0.0
set partitions {}
foreach inst $instances {
  set name [get_full_name $inst]
  set inst_total [lindex $power($name) 3]
  set total [expr {$total + $inst_total}]
  if {$cell($name) eq "mpx_macropixel"} {
    set part(partitions) [expr {$part(partitions) + $inst_total}]
    lappend partitions $name $inst_total
  } elseif {[info exists tree($name)]} {
    set part(tree) [expr {$part(tree) + $inst_total}]
  } elseif {[info exists clock_pin($name)]} {
    set kind [expr {[string match *sram* $cell($name)] ? "srams" : "registers"}]
    set part($kind) [expr {$part($kind) + $clock_pin($name)}]
  }
}

# Check the total against the sign-off's instance table
set table [open $here/instances.tsv]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $here/instances.tsv"
}
set signoff 0.0
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line in $here/instances.tsv: $line"
  }
  set signoff [expr {$signoff + [lindex $fields 5]}]
  incr rows
}
close $table
if {$rows != [llength $instances]} {
  fail "$here/instances.tsv has $rows instances, the design [llength $instances]"
}
set total [expr {$total + $port_power}]
set difference [expr {abs($total - $signoff) / $signoff}]
if {$difference > 0.005} {
  fail [format "total %.4f mW differs from the sign-off's %.4f mW by %.2f%%" [expr {$total * 1e3}] \
    [expr {$signoff * 1e3}] [expr {$difference * 100}]]
}

# Write the split in mW
set clock_network [expr {$part(tree) + $port_power + $part(registers) + $part(srams)}]
set rest [expr {$total - $clock_network - $part(partitions)}]
set out [open $::env(POWER_OUT) w]
puts $out "# part\tpower (mW)"
puts $out [format "total\t%.4f" [expr {$total * 1e3}]]
puts $out [format "signoff_instances\t%.4f" [expr {$signoff * 1e3}]]
puts $out [format "clock_network\t%.4f" [expr {$clock_network * 1e3}]]
puts $out [format "clock_tree_cells_and_wires\t%.4f" [expr {$part(tree) * 1e3}]]
puts $out [format "clock_port_nets\t%.4f" [expr {$port_power * 1e3}]]
puts $out [format "register_clock_pins\t%.4f" [expr {$part(registers) * 1e3}]]
puts $out [format "sram_clock_pins\t%.4f" [expr {$part(srams) * 1e3}]]
foreach {name value} $partitions {
  puts $out [format "partition_%s\t%.4f" $name [expr {$value * 1e3}]]
}
puts $out [format "rest\t%.4f" [expr {$rest * 1e3}]]
close $out
puts [format "power_split: %d tree cells, %d registers, %d SRAMs" $tree_count [llength $registers] [llength $srams]]
puts [format "power_split: wrote %s, total %.4f mW, clock network %.4f mW, within %.3f%% of the sign-off" \
  $::env(POWER_OUT) [expr {$total * 1e3}] [expr {$clock_network * 1e3}] [expr {$difference * 100}]]
