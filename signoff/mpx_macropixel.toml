# mpx_macropixel partition sign-off

include = "signoff/mpx_macropixel.limits.toml"
design = "designs/mpx_macropixel.json"

[files]
synth = "build/mpx_macropixel/synth.v"
odb = "build/mpx_macropixel/final.odb"
gds = "build/mpx_macropixel/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mpx_macropixel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpx_macropixel.sdc"]

[timing]
max_slew_ns = 0.75

# Port budgets
# Each minimum is the group's earliest figure at ff in flat timing of run clean-1.1-whole, with the partition clocked
# at the top registers' mean, less the 0.3 ns by which its registers may arrive from that mean and a 0.05 ns margin,
# rounded down to 0.05 ns (runs record dev-1.2); the config outputs' from run dev-1.2 itself, where the top asked
# -0.138 ns. Every minimum was -0.35 ns before.
# The maximums are the second budgets, set from the first flat timing run (runs record mpx-rebudget), except the
# ports that pass straight through the top: the top port's budget plus the worst delay between the two pins at ss
# plus at least 1 ns, rounded up to the half nanosecond (runs record passthrough-rebudget; scan_out in func from
# the top of run clean-1.1, runs record release-1.1).
[[timing.port]]
name = ["bin_in*", "fine_in*"]
modes = ["func"]
input_ns = [-0.40, 7.0]

[[timing.port]]
name = ["event_data*", "event_valid"]
modes = ["func"]
output_ns = [-0.35, 7.0]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "shot_start", "shot_gate"]
modes = ["func"]
input_ns = [-0.30, 5.5]

[[timing.port]]
name = ["cfg_rdata*", "cfg_ack"]
modes = ["func"]
output_ns = [-0.50, 4.0]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.10, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.10, 6.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.05, 7.5]

[[timing.port]]
name = ["bin_in*", "fine_in*"]
modes = ["shift"]
input_ns = [-0.40, 11.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.10, 13.5]

# Scan outputs in shift keep the 16.0 ns that the first flat timing run set (14.87 ns at ss), over the 14.0 ns rule
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.05, 16.0]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "shot_start", "shot_gate"]
modes = ["shift"]
input_ns = [-0.30, 10.0]

[[timing.port]]
name = ["cfg_rdata*", "cfg_ack"]
modes = ["shift"]
output_ns = [-0.50, 10.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [-0.35, 10.0]
output_ns = [-0.35, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
against = "mean"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the four chains to the scan ports, which the RTL leaves unread and tied low"

# The SRAM stands in the top's bench only
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[power]
workload = "test=workload"
