# mocoa_mpx fill and final timing

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/route.odb
read_corner_views
read_built_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# Report timing on extracted wires
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners final
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] latency.tcl]
report_partition_latency final
