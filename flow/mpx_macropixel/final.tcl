# Partition fill and final database

set ::clock_tree_built 1
set stage_input $::env(MACROPIXEL_BUILD)/route.odb
source flow/mpx_macropixel/open.tcl

# Fill the empty sites
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Write the database, the DEF for streaming and the netlist
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
puts "final: wrote $build/final.odb, final.def and final.v"

# Count the router's remaining faults and antennas
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "final: $markers routing markers in $build/reports/route_drc.rpt"
puts "final: [check_antennas] nets break antenna rules"

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_stage final
report_design_area
