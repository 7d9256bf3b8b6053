# Partition clock tree

set stage_input $::env(MACROPIXEL_BUILD)/stitch.odb
source flow/mpx_macropixel/open.tcl

# Build the tree from clk_core
# The two clock gates get subtrees of their own below them. The clock
# is estimated on met3, as the platform's wire setting has it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -repair_clock_nets
global_connect
detailed_placement
estimate_parasitics -placement

# Time the ports against the built tree
# The SDC counts port budgets from the registers' mean clock arrival,
# which exists only once the tree does.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage cts_tree
write_db $build/cts_tree.odb

# Make the front end's port buffers delay cells
# Their inputs need about 0.4 ns at ff against the -0.35 ns minimum
# budget and have over 4 ns to spare at ss. Hold repair otherwise put
# two delay cells beside each of the 272 buffers, which crowded the
# north edge and overflowed the global route there.
set delay_cell [lindex [get_lib_cells */sky130_fd_sc_hd__dlygate4sd3_1] 0]
set swapped 0
foreach port [get_ports {bin_in[*] fine_in[*]}] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2"} {
      replace_cell [get_cells [$inst getName]] $delay_cell
      incr swapped
    }
  }
}
puts "cts: $swapped front-end port buffers now dlygate4sd3_1"
detailed_placement
estimate_parasitics -placement

# Repair at both corners
# Inputs have a -0.35 ns minimum budget, so hold buffers go in at their
# pins. A delay cell gives three times at ss what it gives at ff, and
# the config inputs keep only 2.7 ns at ss after their 8.0 ns budget,
# so the hold margin stays at 0.05 ns and setup is repaired again once
# the hold buffers are legalized.
# Slew and load are repaired with a 20% margin: after routing and the
# antenna diodes, three nets with no margin read up to 0.96 ns at ss
# against the 0.75 ns limit.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage cts
check_constrained
check_supplies {VDD VSS}
write_db $build/cts.odb
puts "cts: wrote $build/cts.odb"
