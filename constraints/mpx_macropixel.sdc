# Macropixel partition constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# The flow reads this file without SIGNOFF_MODE and then holds no test input, so that the shift paths get hold
# repair at the functional periods.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mpx_macropixel.sdc: unknown mode $mode"
}

# clk_core
set core_period [expr {$mode eq "shift" ? 40.0 : 12.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
# Hold the scan controls as the tester does: low in functional mode, high while shifting.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]

    # Hold the reset inactive while shifting, because the tester keeps it released during a shift.
    set_case_analysis 1 [get_ports rst_core_n]
}

# Drivers and loads
# Leave out the drivers when the flow writes a timing view, because write_timing_model would count the clock
# port's driver into every arc.
if {![info exists ::env(MPX_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# Port budgets
# Each minimum is set from what the top delivers at ff, with the partition clocked at the top registers' mean: the
# earliest arrival of an input group, or the mean less the latest hold requirement of an output group, over the four
# instances in both modes, less the 0.3 ns by which the partition's registers may arrive away from the top's mean and
# a 0.05 ns margin, rounded down to 0.05 ns. The figures come from flat timing of run clean-1.1-whole (runs record
# dev-1.2). Every minimum was -0.35 ns before.
set core [at_mean_arrival clk_core]

proc budget_inputs {clock ports max min} {
    set_input_delay {*}$clock -max $max $ports
    set_input_delay {*}$clock -min $min $ports
}

proc budget_outputs {clock ports max min} {
    set_output_delay {*}$clock -max $max $ports
    set_output_delay {*}$clock -min $min $ports
}

# Give every functional port a quarter of the tester's period while shifting
# The front end and the scan ports pass straight through the top, so their budgets here are the top port's budget
# in the mode, plus the worst delay from the top pin to the partition pin over the four instances at ss, plus at
# least 1 ns, rounded up to the half nanosecond. The delays come from flat timing of run clean-signoff at ss
# (runs record passthrough-rebudget): 0.36 ns on the front end, 2.22 ns on scan_in and 2.73 ns on scan_out.
# The top rebuilt in run clean-1.1 takes 3.05 ns on scan_out (runs record release-1.1), so scan_out in func
# takes 7.5 ns, where 7.0 ns no longer met the rule.
# The first scan budgets in shift were 10 ns each, the second 13.0 and 16.0 ns from the first flat timing run
# (runs record mpx-rebudget); scan_out keeps its 16.0 ns, which covers the rule's 14.0 ns.
if {$mode eq "shift"} {
    set front_end 11.5
    set event 10.0
    set config 10.0
    set config_out 10.0
    set scan_in 13.5
    set scan_out 16.0
} else {
    # Rebudgeted once from the first flat timing run of both routed levels (scripts/flat_timing.tcl writes each
    # group's worst figure over the four instances, at ss, in the partition's own terms; runs record
    # mpx-rebudget). That run found the config inputs 4.41 ns late, the reset 3.74 ns, the config outputs 1.77 ns
    # and the event outputs 4.93 ns, the last two optimistic by the 0.52 ns that the partitions' registers were
    # then clocked early. Each keeps 1 to 1.5 ns for the rebuilt top. The first budgets were 8.0, 6.0, 8.0 and
    # 9.0 ns.
    set event 7.0
    set config 5.5
    set config_out 4.0
    set reset 5.0

    # Pass-through ports, by the rule above: the top gives the front end 5.4 ns and the scan ports 3.0 ns. The
    # front end had 5.9 ns in the first budgets and 6.6 ns in the second, the scan ports 3.0 ns.
    set front_end 7.0
    set scan_in 6.5
    set scan_out 7.5
}

# Front end
budget_inputs $core [get_ports {bin_in[*] fine_in[*]}] $front_end -0.40

# Event stream
budget_outputs $core [get_ports {event_data[*] event_valid}] $event -0.35

# Config bus and shot broadcast
budget_inputs $core [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] shot_start shot_gate}] $config -0.30
# The config outputs' minimum comes from run dev-1.2, where the top's config masters asked -0.138 ns at ff.
budget_outputs $core [get_ports {cfg_rdata[*] cfg_ack}] $config_out -0.50

# Synchronized core reset
if {$mode ne "shift"} {
    budget_inputs $core [get_ports rst_core_n] $reset 0.10
}

# Scan chains
budget_inputs $core [get_ports {scan_in[*]}] $scan_in -0.10
budget_outputs $core [get_ports {scan_out[*]}] $scan_out 0.05

# Scan controls in the flow
# The flow differs from sign-off in this alone: it leaves scan_en and test_mode free, so that the shift paths get
# hold repair, and gives them the scan inputs' maximum and the former -0.35 ns minimum, since flat timing measures
# no figure for them and sign-off holds them constant in each mode. The flow's period is the functional one
# throughout, which covers shift at 40 ns.
if {$mode eq "flow"} {
    budget_inputs $core [get_ports {scan_en test_mode}] $scan_in -0.35
}
