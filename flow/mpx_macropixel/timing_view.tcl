# Partition timing view

source flow/checks.tcl

# Load one corner only
# With several corners loaded, every view gets the slow corner's clock
# to output, which hides hold misses at the top.
read_liberty $::env(VIEW_LIB)
read_db $::env(VIEW_SOURCE)

# Time a routed partition on its built tree and extracted wires
if {[info exists ::env(VIEW_ROUTED)]} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_ROUTED)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(VIEW_FILE)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set library [file rootname [file tail $::env(VIEW_FILE)]]
write_timing_model -library_name $library -cell_name mpx_macropixel $::env(VIEW_FILE)
puts "timing_view: wrote $::env(VIEW_FILE) from $::env(VIEW_SOURCE) at $::env(VIEW_LIB)"
