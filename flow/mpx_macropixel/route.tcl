# Partition detailed route

set ::clock_tree_built 1
set stage_input $::env(MACROPIXEL_BUILD)/grt.odb
source flow/mpx_macropixel/open.tcl

if {![grt::have_routes]} {
  error "route: $stage_input has no global routes"
}

# Route in detail
file mkdir $build/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set route_options [list -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log]
detailed_route {*}$route_options
write_db $build/route_drt.odb
puts "route: wrote $build/route_drt.odb"

# Repair antennas that the detailed wires left, then route again
# Up to three rounds: each detailed route after the first is incremental
# and short. One round left bin_in[128] at a side-area ratio of 416.75
# against 400.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  puts "route: antenna repair, round $round"
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/route_antennas.rpt

write_db $build/route.odb
puts "route: wrote $build/route.odb"
