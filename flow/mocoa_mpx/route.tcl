# mocoa_mpx detailed route

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/grt.odb
read_guides $::env(OUT)/grt.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route
detailed_route -output_drc $::env(OUT)/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Repair the antennas that the routed wires break, and route the touched nets again
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $::env(OUT)/route_antennas_$round.rpt]
  puts "route: antenna round $round, $violations violating nets"
  if {$violations == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
  check_placement -verbose
  detailed_route -output_drc $::env(OUT)/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(OUT)/route_antennas.rpt
global_connect

write_db $::env(OUT)/route.odb
