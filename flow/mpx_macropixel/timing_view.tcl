# Partition timing view

source flow/checks.tcl

# Load one corner only
# With several corners loaded, every view gets the slow corner's clock
# to output, which hides hold misses at the top.
read_liberty $::env(VIEW_LIB)
read_db $::env(MACROPIXEL_BUILD)/place.odb
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set library [file rootname [file tail $::env(VIEW_FILE)]]
write_timing_model -library_name $library -cell_name mpx_macropixel $::env(VIEW_FILE)
puts "timing_view: wrote $::env(VIEW_FILE) from $::env(VIEW_LIB)"
