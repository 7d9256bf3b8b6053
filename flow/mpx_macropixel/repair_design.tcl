# Partition electrical repair

set stage_input $::env(MACROPIXEL_BUILD)/global_place.odb
source flow/mpx_macropixel/open.tcl

# Repair slew, capacitance and fanout on placed wires
estimate_parasitics -placement
repair_design

# Rebuild the reset's buffering as a tree from the pin
# repair_design chains the reset through up to six buffers (3.8 ns at ss); the tree gives every sink three.
source flow/mpx_macropixel/reset_tree.tcl
build_reset_tree
global_connect
estimate_parasitics -placement

report_stage repair_design
check_constrained
check_supplies {VDD VSS} 0
write_db $build/repair_design.odb
puts "repair_design: wrote $build/repair_design.odb"
