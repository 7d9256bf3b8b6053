# mocoa_mpx top flow

TOP := build/mocoa_mpx
TOP_FLOW := flow/mocoa_mpx
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC ?= constraints/mocoa_mpx.sdc

# Partition views: the placed abstract, else the floorplan's, and the slow timing view where it exists
MPX_VIEWS := build/mpx_macropixel
MPX_LEF ?= $(firstword $(wildcard $(MPX_VIEWS)/mpx_macropixel.lef $(MPX_VIEWS)/mpx_macropixel_floorplan.lef) $(MPX_VIEWS)/mpx_macropixel.lef)
MPX_SLOW_LIB ?= $(wildcard $(MPX_VIEWS)/mpx_macropixel_ss.lib)
MPX_FAST_LIB ?= $(wildcard $(MPX_VIEWS)/mpx_macropixel_ff.lib)
MPX_GDS ?= $(MPX_VIEWS)/final.gds
MPX_PLACED_DB ?= $(MPX_VIEWS)/place.odb

# Run-time copy of the partition LEF with a gate area on each input and clk_core as a clock, since the
# abstract has neither and check_antennas would pass nets into it unprotected. It stays out of the DEF's folder,
# where KLayout reads every LEF a second time and stops on the duplicate macro.
TOP_MPX_LEF := $(TOP)/views/mpx_macropixel.lef
$(TOP_MPX_LEF): $(TOP)/partition_views.sha256 $(TOP_FLOW)/partition_lef.py
	python3 $(TOP_FLOW)/partition_lef.py $(MPX_LEF) $@

# Hash the partition views rather than depend on them, so that the top reruns on new views and never starts
# the partition's own rules
$(TOP)/partition_views.sha256: FORCE
	@scripts/update_hash.sh $@ "partition views" $(MPX_LEF) $(MPX_SLOW_LIB) $(MPX_FAST_LIB)

# SRAM views, the run-time copy first
TOP_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAM_LEF ?= $(firstword $(wildcard build/views/$(TOP_SRAM).lef) $(TOP_SRAM_KIT)/lef/$(TOP_SRAM).lef)
TOP_SRAM_LIB ?= $(firstword $(wildcard build/views/$(TOP_SRAM)_TT_1p8V_25C.lib) $(TOP_SRAM_KIT)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib)

# ----------------------------------------------------------------------
# Top synthesis

TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/$(PLATFORM)/mocoa_mpx/base
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

TOP_ORFS_MAKE := env TMPDIR=$(YOSYS_TMPDIR) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_ORFS) NUM_CORES=$(THREADS) \
  LIB_FILES="$(SLOW_LIB) $(abspath $(TOP_SRAM_LIB))" \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" SDC_FILE=$(CURDIR)/$(TOP_SDC) \
  SRAM_LEF=$(abspath $(TOP_SRAM_LEF)) SRAM_LIB=$(abspath $(TOP_SRAM_LIB))

$(TOP)/synth.sha256: FORCE
	@scripts/update_hash.sh $@ "lib=$(SLOW_LIB) sram=$(TOP_SRAM_LIB) threads=$(THREADS)" \
	  $(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk flow/common.mk

$(TOP_NETLIST): $(TOP)/synth.sha256
	rm -rf $(TOP_ORFS)
	$(TOP_ORFS_MAKE) $(CURDIR)/$(TOP_NETLIST)
	touch $@

# Drop the parameter values that synthesis writes on the black-box partitions, which OpenROAD's netlist reader
# rejects. They hold the RTL's default and two loop variables of the partition, not an override.
$(TOP)/synth.v: $(TOP_NETLIST)
	perl -0pe 's/\bmpx_macropixel\s*#\((?:[^()]|\([^()]*\))*\)/mpx_macropixel/g' $< > $@
	! grep -q "mpx_macropixel #" $@

.PHONY: synth-top
synth-top: $(TOP)/synth.v

# ----------------------------------------------------------------------
# Floorplan, power grid and placement

# Routing layers from the synthesis settings, which the floorplan check reads too
TOP_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(TOP_FLOW)/config.mk)
TOP_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(TOP_FLOW)/config.mk)

TOP_STAGE_ENV := env PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) SLOW_LIB=$(SLOW_LIB) \
  SRAM_MASTER=$(TOP_SRAM) SRAM_LEF=$(TOP_SRAM_LEF) SRAM_LIB=$(TOP_SRAM_LIB) \
  FAST_LIB=$(FAST_LIB) MPX_LEF=$(TOP_MPX_LEF) MPX_LIB="$(MPX_SLOW_LIB)" MPX_FAST_LIB="$(MPX_FAST_LIB)" \
  NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) OUT=$(TOP) \
  TAP_CELL=sky130_fd_sc_hd__tapvpwrvgnd_1 PORT_BUFFER=sky130_fd_sc_hd__buf_2 \
  MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER)

TOP_COMMON := $(TOP_FLOW)/common.tcl

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP)/partition_views.sha256 $(TOP_MPX_LEF) $(TOP_SRAM_LEF) $(TOP_SDC)
	$(TOP_STAGE_ENV) $(OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log

$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
	$(TOP_STAGE_ENV) $(OPENROAD) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP)/pdn.log

$(TOP)/place.odb: $(TOP)/pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_COMMON) $(TOP)/partition_views.sha256
	$(TOP_STAGE_ENV) $(OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP)/place.log

.PHONY: floorplan-top pdn-top place-top
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb

# Picture of the placed top
doc/images/mocoa_mpx_placed.png: $(TOP)/place.odb $(TOP_FLOW)/image.py
	mkdir -p $(dir $@)
	env DB=$< IMAGE=$@ openroad -python -no_splash -exit $(TOP_FLOW)/image.py 2>&1 | tee $(TOP)/image.log
	test -s $@

.PHONY: image-top
image-top: doc/images/mocoa_mpx_placed.png

# ----------------------------------------------------------------------
# Floorplan and scan targets of both levels

CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl
CHECK_CASES := tests/cases/check_floorplan

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-floorplan-bad
	env PARTITION_DB=$(MPX_PLACED_DB) PARTITION_SETTINGS=flow/mpx_macropixel/config.mk \
	  TOP_DB=$(TOP)/place.odb TOP_SETTINGS=$(TOP_FLOW)/config.mk \
	  $(CHECK_FLOORPLAN)

# Run the check on a deliberately wrong top and settings, and require it to fail on each planted fault
check-floorplan-bad: $(TOP)/place.odb
	$(OPENROAD) $(CHECK_CASES)/make_bad_top.tcl
	! env PARTITION_DB=$(MPX_PLACED_DB) PARTITION_SETTINGS=$(CHECK_CASES)/bad_partition_config.mk \
	  TOP_DB=$(TOP)/check_bad.odb TOP_SETTINGS=$(CHECK_CASES)/bad_top_config.mk \
	  $(CHECK_FLOORPLAN) > $(TOP)/check_bad.log 2>&1
	cat $(TOP)/check_bad.log
	@while read -r item; do \
	  grep -q "FAIL $$item" $(TOP)/check_bad.log || { echo "check-floorplan-bad: no FAIL on $$item"; exit 1; }; \
	done < $(CHECK_CASES)/expected_failures.txt
	@echo "check-floorplan-bad: every planted fault failed the check"

# ----------------------------------------------------------------------
# Clock tree, routing, fill and GDS

TOP_LATENCY := $(TOP_FLOW)/latency.tcl $(TOP_FLOW)/balance.tcl

# Six threads from the tree on, where placement keeps the shared count that its results repeat at
TOP_OPENROAD := openroad -no_init -no_splash -threads 6 -exit

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP_FLOW)/cts.tcl $(TOP_LATENCY) $(TOP_COMMON) $(TOP)/partition_views.sha256
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP)/cts.log

$(TOP)/grt.odb: $(TOP)/cts.odb $(TOP_FLOW)/grt.tcl $(TOP_LATENCY) $(TOP_COMMON)
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/grt.tcl 2>&1 | tee $(TOP)/grt.log

$(TOP)/route.odb: $(TOP)/grt.odb $(TOP_FLOW)/route.tcl $(TOP_COMMON)
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP)/route.log

$(TOP)/route_eco.odb: $(TOP)/route.odb $(TOP_FLOW)/route_eco.tcl $(TOP_COMMON)
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route_eco.tcl 2>&1 | tee $(TOP)/route_eco.log

$(TOP)/final.odb: $(TOP)/route_eco.odb $(TOP_FLOW)/final.tcl $(TOP_LATENCY) $(TOP_COMMON)
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl 2>&1 | tee $(TOP)/final.log

# Copy the platform's KLayout technology with absolute LEF paths, since a relative one counts from the DEF's
# folder and a wrong one drops every signal via with only a warning
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(abspath $(TOP_SRAM_LEF)) $(abspath $(TOP_MPX_LEF))
$(TOP)/klayout.lyt: $(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt $(TOP_MPX_LEF)
	perl -0pe 's|<lef-files>.*?</lef-files>|join("", map {"<lef-files>$$_</lef-files>"} qw($(TOP_LEFS)))|se' $< > $@
	test $$(grep -o "<lef-files>/" $@ | wc -l) -eq $(words $(TOP_LEFS))

# Stream the cells' and the SRAM's GDS into the top with the partition cell empty, then read the partition's GDS
# into that cell (flow/mocoa_mpx/merge_partition.py). Streamed together, the partition's cells merged into the top's
# cells of the same names and each held its shapes twice. Both levels take the cells' GDS from the kit, as the
# partition's stream does: the platform's copy differs from it on one layer.
TOP_CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
TOP_GDS_FILES = $(TOP_CELL_GDS) $(TOP_SRAM_KIT)/gds/$(TOP_SRAM).gds
$(TOP)/partition_gds.sha256: FORCE
	@scripts/update_hash.sh $@ "partition gds" $(MPX_GDS)

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(TOP)/partition_gds.sha256 $(TOP_FLOW)/merge_partition.py
	env GDS_ALLOW_EMPTY=mpx_macropixel \
	  klayout -zz -rd design_name=mocoa_mpx -rd in_def=$(abspath $(TOP)/final.def) \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(abspath $(TOP)/klayout.lyt) -rd out_file=$(abspath $(TOP)/final_empty.gds) \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/gds.log
	$(PYTHON_EXE) $(TOP_FLOW)/merge_partition.py $(TOP)/final_empty.gds $(MPX_GDS) mpx_macropixel $@ 2>&1 | tee -a $(TOP)/gds.log
	$(PYTHON_EXE) $(TOP_FLOW)/gds_check.py $@ mpx_macropixel:4 $(TOP_SRAM):4 2>&1 | tee -a $(TOP)/gds.log

.PHONY: cts-top grt-top route-top
cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/final.odb $(TOP)/final.gds doc/images/mocoa_mpx_routed.png

# Picture of the routed top
doc/images/mocoa_mpx_routed.png: $(TOP)/final.odb $(TOP_FLOW)/image.py
	mkdir -p $(dir $@)
	env DB=$< IMAGE=$@ openroad -python -no_splash -exit $(TOP_FLOW)/image.py 2>&1 | tee $(TOP)/image_routed.log
	test -s $@

# ----------------------------------------------------------------------
# Sign-off

.PHONY: signoff-top signoff-top-timing
signoff-top: $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/mocoa_mpx.toml -j 6 --out $(TOP)/signoff

signoff-top-timing: $(TOP)/final.odb
	signoff run signoff/mocoa_mpx.toml --only timing,layout -j 6 --out $(TOP)/signoff_timing

# ----------------------------------------------------------------------
# Feed points and hand-off views

# The feed points that signoff/mocoa_mpx.toml gives must be the grid stage's: the check fails otherwise, and
# 'make power-sources' writes them
.PHONY: power-sources power-sources-check
power-sources: $(TOP)/pdn.odb
	python3 $(TOP_FLOW)/power_sources.py $(TOP)/power_sources.txt signoff/mocoa_mpx.toml

power-sources-check: $(TOP)/pdn.odb
	python3 $(TOP_FLOW)/power_sources.py --check $(TOP)/power_sources.txt signoff/mocoa_mpx.toml

# The top's abstract and its timing view at each corner, each corner in a session of its own after a session
# that measures the input slews under the constraints' drivers
TOP_VIEWS := $(TOP)/views/handoff
$(TOP_VIEWS)/mocoa_mpx.lef: $(TOP)/final.odb $(TOP_FLOW)/views.tcl
	@mkdir -p $(@D)
	$(TOP_STAGE_ENV) VIEW_KIND=lef VIEW_FILE=$@ $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_VIEWS)/lef.log

# The views read the wires that the top's whole sign-off run extracted at each corner, so they need that run first.
$(TOP_VIEWS)/mocoa_mpx_ss.lib: VIEW_CELLS = $(SLOW_LIB) $(MPX_VIEWS)/mpx_macropixel_ss.lib
$(TOP_VIEWS)/mocoa_mpx_ss.lib: VIEW_SPEF = $(TOP)/signoff/parasitics/ss_100C_1v60.spef
$(TOP_VIEWS)/mocoa_mpx_tt.lib: VIEW_CELLS = $(TYPICAL_LIB) $(MPX_VIEWS)/mpx_macropixel_tt.lib
$(TOP_VIEWS)/mocoa_mpx_tt.lib: VIEW_SPEF = $(TOP)/signoff/parasitics/tt_025C_1v80.spef
$(TOP_VIEWS)/mocoa_mpx_ff.lib: VIEW_CELLS = $(FAST_LIB) $(MPX_VIEWS)/mpx_macropixel_ff.lib
$(TOP_VIEWS)/mocoa_mpx_ff.lib: VIEW_SPEF = $(TOP)/signoff/parasitics/ff_n40C_1v95.spef
$(TOP_VIEWS)/mocoa_mpx_%.lib: $(TOP)/final.odb $(TOP_FLOW)/views.tcl flow/view_checks.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	@test -s $(VIEW_SPEF) || { echo "missing $(VIEW_SPEF): run make signoff-top first"; exit 1; }
	$(TOP_STAGE_ENV) VIEW_KIND=lib VIEW_LIB=$(word 1,$(VIEW_CELLS)) VIEW_MPX_LIB=$(word 2,$(VIEW_CELLS)) VIEW_FILE=$@ \
	  VIEW_SPEF=$(VIEW_SPEF) VIEW_PROBE=$(@:.lib=_slews.tcl) $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl 2>&1 \
	  | tee $(TOP_VIEWS)/slews_$*.log
	test -s $(@:.lib=_slews.tcl)
	$(TOP_STAGE_ENV) VIEW_KIND=lib VIEW_LIB=$(word 1,$(VIEW_CELLS)) VIEW_MPX_LIB=$(word 2,$(VIEW_CELLS)) VIEW_FILE=$@ \
	  VIEW_SPEF=$(VIEW_SPEF) VIEW_SLEWS=$(@:.lib=_slews.tcl) $(TOP_OPENROAD) $(TOP_FLOW)/views.tcl 2>&1 \
	  | tee $(TOP_VIEWS)/lib_$*.log
	test -s $@

.PHONY: views-top handoff
views-top: $(addprefix $(TOP_VIEWS)/mocoa_mpx,.lef _ss.lib _tt.lib _ff.lib)

# Collect the hand-off set into build/handoff after both whole sign-off runs and flat timing: both levels' views,
# their constraints by mode, the partition's budget tables, the flat timing reports and the top's clock insertion
handoff: views-top
	scripts/handoff.sh
