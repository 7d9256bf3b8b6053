# mocoa_mpx detailed route

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/grt.odb
read_guides $::env(OUT)/grt.guide

# Route
detailed_route -output_drc $::env(OUT)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(OUT)/route_antennas.rpt

write_db $::env(OUT)/route.odb
