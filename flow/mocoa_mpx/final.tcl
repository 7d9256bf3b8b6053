# mocoa_mpx fill

source [file join [file dirname [info script]] common.tcl]

read_db $::env(OUT)/route_eco.odb

# Rename each instance that shares its name with a net, which a Verilog netlist rejects; the tree's pin buffers
# were once named after their nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    set name [$inst getName]
    $inst rename ${name}_buf
    puts "final: instance $name renamed ${name}_buf"
  }
}

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def

# Time on extracted wires, once the database and the DEF are written, since extraction drops the router's
# patches: the partitions' clock offset from the top registers' mean, with the views' insertion delay
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] balance.tcl]
read_corner_views
read_built_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef -corner ss $::env(OUT)/final.spef
read_spef -corner ff $::env(OUT)/final.spef
report_corners final
report_register_spread clk_core final
report_register_spread clk_fabric final
report_partition_latency final
