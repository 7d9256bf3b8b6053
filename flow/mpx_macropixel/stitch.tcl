# Scan chain stitching

set stage_input $::env(MACROPIXEL_BUILD)/place.odb
source flow/mpx_macropixel/open.tcl

set block [ord::get_db_block]
set chains 4

# Collect the scan flops with their centres
# A scan flop is any cell with a scan data pin; the clock gates have a
# test enable but no scan data pin.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count < $chains} {
  error "stitch: only $count scan flops"
}
puts "stitch: $count scan flops in $chains chains"

# Find the net that drives a port's cell side
# Unread inputs have no port buffer, so one is added beside the pin.
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__buf_2"} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set name [regsub -all {[\[\]]} "input_$port_name" {_}]
  set buffer [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block "${name}_X"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * 2720}]
  $buffer setPlacementStatus PLACED
  puts "stitch: added port buffer $name"
  return $out_net
}

# Free the scan outputs of their tie
# The RTL ties scan_out low, so synthesis left one tie cell on a net
# that all four ports share, and buffer_ports gave them no buffer.
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ni $tie_nets} {
    lappend tie_nets $old_net
  }
  $bterm disconnect
}
foreach tie_net $tie_nets {
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      error "stitch: the tie net [$tie_net getName] of scan_out also feeds [[$iterm getInst] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    error "stitch: the tie net [$tie_net getName] of scan_out also drives another port"
  }
  foreach driver $drivers {
    if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      error "stitch: scan_out is driven by [$driver getName], not a tie cell"
    }
    puts "stitch: removed tie cell [$driver getName] from scan_out"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $tie_net
}

# Drive an output port from a net through a buffer beside its pin
proc drive_scan_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [odb::dbNet_create $block $port_name]
  $bterm connect $port_net
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set name [regsub -all {[\[\]]} "output_$port_name" {_}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * 2720}]
  $buffer setPlacementStatus PLACED
  puts "stitch: added port buffer $name"
}

# Split the flops into quarters from west to east, equal in count
set flops [lsort -integer -index 0 $flops]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance"
set total_length 0.0
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  # Order in upright lanes about 20 um wide, north on even lanes and south
  # on odd ones, so that an even number of lanes starts and ends the chain
  # at the south edge, where its ports are.
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  set lanes [expr {max(2, 2 * round(($east - $west) / (40.0 * $dbu)))}]
  set lane_width [expr {max(1.0, double($east - $west + 1) / $lanes)}]
  set keyed {}
  foreach flop $members {
    lassign $flop x y inst
    set lane [expr {min($lanes - 1, int(($x - $west) / $lane_width))}]
    set key [expr {$lane % 2 ? -$y : $y}]
    lappend keyed [list $lane $key $x $y $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Stitch scan_in through each flop to scan_out
  set net [scan_input_net "scan_in\[$chain\]"]
  set position 0
  set previous {}
  set length 0.0
  foreach entry $keyed {
    lassign $entry lane key x y inst
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_Q"]
      $output connect $net
    }
    if {$previous ne ""} {
      set length [expr {$length + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
    }
    set previous [list $x $y]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  drive_scan_output "scan_out\[$chain\]" $net
  set total_length [expr {$total_length + $length}]
  puts [format "stitch: chain %d has %d flops in %d lanes, %.0f um from flop to flop" \
    $chain $position $lanes $length]
}
close $chain_file
puts [format "stitch: %.0f um of chain wiring between flops; order in %s" $total_length $build/scan_chains.txt]

# Legalize the added port buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage stitch
check_constrained
check_supplies {VDD VSS}
write_db $build/stitch.odb
puts "stitch: wrote $build/stitch.odb"
