# mocoa_mpx synthesis settings

MOCOA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = mocoa_mpx
export DESIGN_NICKNAME = mocoa_mpx
export PLATFORM = sky130hd

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(MOCOA_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(MOCOA_ROOT)/constraints/mocoa_mpx.sdc

# Keep the partition a black box from its RTL ports. Its Liberty view is left out here, because Yosys then takes
# the view's cell in place of the module and rejects the module's parameters.
export SYNTH_BLACKBOXES = mpx_macropixel

# SRAM views, the run-time copy first
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEF ?= $(firstword $(wildcard $(MOCOA_ROOT)/build/views/$(SRAM).lef) $(SRAM_KIT)/lef/$(SRAM).lef)
export SRAM_LIB ?= $(firstword $(wildcard $(MOCOA_ROOT)/build/views/$(SRAM)_TT_1p8V_25C.lib) $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Mapping
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# ABC takes its target in picoseconds, since it cannot read the core clock out of the SDC
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SYNTH_HIERARCHICAL = 0

# Routing layers, read by the project's stages and the floorplan check
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
