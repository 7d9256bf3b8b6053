# Partition synthesis

export DESIGN_NAME = mpx_macropixel
export DESIGN_NICKNAME = mpx_macropixel
export PLATFORM = sky130hd

export VERILOG_FILES = $(MACROPIXEL_RTL)
export SDC_FILE = $(MACROPIXEL_SDC)

# Read SystemVerilog with slang
export SYNTH_HDL_FRONTEND = slang

# Keep the sub-units, so that each stays a placement group
export SYNTH_HIERARCHICAL = 1

# Map for speed at the slow corner
# The generic ABC pass and the full-adder map are left out, so that ABC
# maps every adder and count against the Liberty delays. Placed at ss,
# this left +3.5 ns between registers for 13,500 cells. The stock
# settings left +1.0 ns for 12,500, their full-adder chain in the window
# count being the worst path, and the delay-mapping area script +4.4 ns
# for 22,100.
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC takes its target in picoseconds, and the SDC gives 12.0 ns
export ABC_CLOCK_PERIOD_IN_PS = 12000

# Map enable flops to a mux and a plain flop, whose scan twin is the
# faster sdfxtp rather than sedfxtp
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export SYNTH_REPEATABLE_BUILD = 1

# Route on met1 to met4, leaving met5 to the top's straps
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
