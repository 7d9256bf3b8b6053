# Partition session

source flow/checks.tcl
set build $::env(MACROPIXEL_BUILD)

# Read the slow and fast corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)

# Read the previous stage
puts "open: $stage_input"
if {[file extension $stage_input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_verilog $stage_input
  link_design mpx_macropixel
} else {
  read_db $stage_input
}

# Read constraints and wire parasitics
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/mpx_macropixel/report.tcl

# Keep probe, low-power and enable-flop cells out of repair
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edfx*}]
