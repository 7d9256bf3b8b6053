# Partition detailed placement

set stage_input $::env(MACROPIXEL_BUILD)/repair_design.odb
source flow/mpx_macropixel/open.tcl

# Legalize
# Tie cells get a site of room on each side, because conb_1 beside some
# cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage place
report_design_area
check_constrained
check_macros
check_supplies {VDD VSS}
write_db $build/place.odb
write_def $build/place.def
puts "place: wrote $build/place.odb"
