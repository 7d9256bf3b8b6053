# Partition delay cell ECO

set ::clock_tree_built 1
set stage_input $::env(MACROPIXEL_BUILD)/route.odb
source flow/mpx_macropixel/open.tcl

# Shorter delay cells of the same width, longest first
set candidates {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1}
set margin 0.1

# Estimate wires from the global route
# Extraction here would drop the router's patches from the database that
# this stage writes, so the choice uses the estimate and keeps 0.1 ns of
# margin on both checks; extracted figures follow in the final stage.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc endpoint_slacks {pin} {
  set setup [get_property [find_timing_paths -path_delay max -to $pin -corner slow] slack]
  set hold [expr {min([get_property [find_timing_paths -path_delay min -to $pin -corner slow] slack],
                      [get_property [find_timing_paths -path_delay min -to $pin -corner fast] slack])}]
  return [list $setup $hold]
}

# List setup endpoints under the margin and their last delay cell
set swaps {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -slack_max $margin -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set last ""
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] eq "sky130_fd_sc_hd__dlygate4sd3_1"} {
      set last [get_full_name $inst]
      incr count
    }
  }
  if {$count < 2} {
    puts "eco: $endpoint at [format %.3f [get_property $path slack]] ns has $count delay cells; left alone"
    continue
  }
  lappend swaps [list $endpoint $last]
}

# Pick the longest cell that leaves the margin on setup and hold
set original [lindex [get_lib_cells */sky130_fd_sc_hd__dlygate4sd3_1] 0]
set chosen {}
foreach swap $swaps {
  lassign $swap endpoint cell
  set pin [get_pins $endpoint]
  lassign [endpoint_slacks $pin] setup hold
  set pick ""
  foreach master $candidates {
    replace_cell [get_cells $cell] [lindex [get_lib_cells */sky130_fd_sc_hd__$master] 0]
    lassign [endpoint_slacks $pin] new_setup new_hold
    if {$new_setup >= $margin && $new_hold >= $margin} {
      set pick $master
      break
    }
  }
  replace_cell [get_cells $cell] $original
  if {$pick eq ""} {
    puts "eco: $endpoint has no shorter cell with $margin ns on both checks"
    continue
  }
  puts [format "eco: %s %s -> %s, setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
    $endpoint $cell $pick $setup $new_setup $hold $new_hold]
  lappend chosen [list $cell $pick]
}

# Swap the cells and clear their nets' wires
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set cleared {}
foreach swap $chosen {
  lassign $swap cell master
  set inst [$block findInst $cell]
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend cleared $net
    }
  }
}

# Clear the nets of pins that the incremental route finds no access to
# The router stopped with DRT-1231 on this reset pin, whose net the swaps
# do not touch. With the net cleared it keeps over 800 markers after
# three passes and stops with DRT-0206 on this net (a retry in one
# session ended with 583, mostly shorts on the swapped cells' nets), so
# the stage stands apart from the chain.
foreach pin_name [list {gen_group\[5\].u_group/gen_spad\[2\].u_deadtime/pass\[0\]$_DFF_PN0_/RESET_B}] {
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    lappend cleared [$iterm getNet]
  }
}
foreach net [lsort -unique $cleared] {
  if {[$net getWire] ne "NULL"} {
    puts "eco: clearing [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental

# Repair the antennas that the route left, in the same detailed route
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -ratio_margin 30
}

# Route the touched nets
if {[llength $chosen] > 0 || $antennas > 0} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/reports/eco_drc.rpt
  check_placement -verbose
} elseif {[file exists $build/reports/route_drc.rpt]} {
  file copy -force $build/reports/route_drc.rpt $build/reports/eco_drc.rpt
}
check_antennas -report_file $build/reports/eco_antennas.rpt

write_db $build/eco.odb
puts "eco: wrote $build/eco.odb with [llength $chosen] swaps"
