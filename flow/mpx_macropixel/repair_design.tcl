# Partition electrical repair

set stage_input $::env(MACROPIXEL_BUILD)/global_place.odb
source flow/mpx_macropixel/open.tcl

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design
global_connect
estimate_parasitics -placement

report_stage repair_design
check_constrained
check_supplies {VDD VSS} 0
write_db $build/repair_design.odb
puts "repair_design: wrote $build/repair_design.odb"
