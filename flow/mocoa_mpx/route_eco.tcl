# mocoa_mpx antenna ECO

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/route.odb
read_guides $::env(OUT)/grt.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair the antennas that the route's two rounds left, and route the touched nets again
# Up to three rounds, with a growing margin: one round with a margin of 10% left a clock leaf at a side-area ratio of
# 416.28 against 400 on met3.
set violations [check_antennas -report_file $::env(OUT)/route_eco_before.rpt]
puts "route_eco: $violations violating nets on the routed database"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin [expr {10 * $round}]
  check_placement -verbose
  detailed_route -output_drc $::env(OUT)/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [check_antennas]
  puts "route_eco: $violations violating nets after round $round"
}
set violations [check_antennas -report_file $::env(OUT)/route_eco_antennas.rpt]
puts "route_eco: $violations violating nets after the ECO"
global_connect

write_db $::env(OUT)/route_eco.odb
