# Cluster top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow reads this file without SIGNOFF_MODE and then holds no test input, so that the shift paths get hold
# repair at the functional periods.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mocoa_mpx.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Clocks
# The tester drives both clock ports at 25 MHz while shifting.
set core_period [expr {$shift ? 40.0 : 12.0}]
set fabric_period [expr {$shift ? 40.0 : 20.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, because its only view is the typical one
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Test mode
# Hold the scan controls as the tester does: low in functional mode, high while shifting.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$shift} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]

    # Hold both resets inactive while shifting, because the tester keeps them released during a shift.
    set_case_analysis 1 [get_ports rst_core_n]
    set_case_analysis 1 [get_ports ahb_hresetn]
}

# Drivers and loads
# Leave out the drivers when the flow writes the hand-off timing view, because write_timing_model would count the
# clock port's driver into every arc.
if {![info exists ::env(MPX_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Keep every slew within 0.75 ns. The SRAM's own 0.04 ns pin limit is left out of its run-time Liberty, as no
# cell can meet it.
set_max_transition 0.75 [current_design]

# Port budgets
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

proc budget_inputs {clock ports max} {
    set_input_delay {*}$clock -max $max $ports
    set_input_delay {*}$clock -min 0.0 $ports
}

proc budget_outputs {clock ports max} {
    set_output_delay {*}$clock -max $max $ports
    set_output_delay {*}$clock -min 0.0 $ports
}

# Give every port a quarter of the tester's period while shifting
if {$shift} {
    set front_end 10.0
    set laser 10.0
    set readout 10.0
    set bus 10.0
    set core_scan 10.0
    set fabric_scan 10.0
} else {
    set front_end 5.4
    set laser 6.6
    set readout 6.0
    set bus 8.0
    set core_scan [expr {0.25 * $core_period}]
    set fabric_scan [expr {0.25 * $fabric_period}]
}

# Front end and laser fire
budget_inputs $core [get_ports {fe_bin*[*] fe_fine*[*]}] $front_end
budget_inputs $core [get_ports laser_fire] $laser

# Readout stream
budget_inputs $core [get_ports ro_ready] $readout
budget_outputs $core [get_ports {ro_data[*] ro_valid}] $readout

# AHB-Lite slave
# The bus reset is a timed input of the fabric registers, released in step with clk_fabric.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
budget_inputs $fabric $bus_inputs $bus
if {!$shift} {
    budget_inputs $fabric [get_ports ahb_hresetn] $bus
}
budget_outputs $fabric [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}] $bus

# Scan chains
# Bits 18:0 are the partitions' and the top's core chains, and bit 19 the top's fabric chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
budget_inputs $core $core_scan_in $core_scan
budget_outputs $core $core_scan_out $core_scan
budget_inputs $fabric [get_ports {scan_in[19]}] $fabric_scan
budget_outputs $fabric [get_ports {scan_out[19]}] $fabric_scan

# Crossings
# The clocks are asynchronous, and every path between them passes the bridge: request, acknowledge, their tags and
# each half's clear flag into two-stage synchronizers, the synchronized core reset into the fabric half's stretcher,
# and the transfer and read data, which are held stable while the handshake crosses. Bound each path to one
# functional period of the receiving clock, so that held data settles before the receiving half can use it. Hold has
# no meaning between the clocks.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Asynchronous core reset
# rst_core_n is asserted at any time and released through the core reset synchronizer. Bound it to one core period
# like a crossing, and drop its hold check.
if {!$shift} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
}

# Scan controls in the flow
# The flow leaves scan_en and test_mode free so that shift paths get hold repair, so they need a budget there.
if {$mode eq "flow"} {
    budget_inputs $core [get_ports {scan_en test_mode}] $core_scan
}
