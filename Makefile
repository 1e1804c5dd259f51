SHELL := /bin/bash

# The flow repeats exactly only at a fixed thread count, and the runs of
# record use 12.
NUM_CORES ?= 12

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point to the OpenROAD-flow-scripts flow directory)
endif

# ORFS runs from the project root, because the SDC files source each other
# by paths relative to it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# A stage runs only when the hash of its inputs differs from its stamp, so
# touching a file without changing it rebuilds nothing.
#   $(1) stamp file, $(2) input files, $(3) ORFS command
# Under make -n a recipe that holds $(MAKE) still runs, so a dry run only
# names the stage and writes no stamp.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
run_stage = $(if $(DRY_RUN),echo "$(notdir $(1)): dry run",hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
  if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(notdir $(1)): inputs unchanged"; \
  else \
    rm -f $(1) && $(3) && mkdir -p $(dir $(1)) && echo "$$hash" > $(1); \
  fi)

# The same, with some text (settings given on the make command line) hashed
# with the files: $(4).
run_stage_text = $(if $(DRY_RUN),echo "$(notdir $(1)): dry run",hash=$$({ sha256sum $(2); echo "$(4)"; } | sha256sum | cut -d' ' -f1); \
  if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(notdir $(1)): inputs unchanged"; \
  else \
    rm -f $(1) && $(3) && mkdir -p $(dir $(1)) && echo "$$hash" > $(1); \
  fi)

.PHONY: help
help:
	@echo "Partition pimc_branch: branch-synth branch-place branch-route branch-final"
	@echo "                       branch-check-floorplan branch-image branch-clean"

# ============================================================================
# PARTITION pimc_branch
# ============================================================================

BRANCH_CONFIG  := flow/pimc_branch/config.mk
BRANCH_WORK    := $(CURDIR)/build/pimc_branch
BRANCH_RESULTS := $(BRANCH_WORK)/results/ihp-sg13g2/pimc_branch/base
BRANCH_STAMPS  := $(BRANCH_WORK)/stamps

BRANCH_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BRANCH_CONFIG) \
  WORK_HOME=$(BRANCH_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

BRANCH_SDC := $(sort $(wildcard constraints/pimc_branch*.sdc constraints/common/*.tcl))

BRANCH_SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) $(BRANCH_SDC) $(BRANCH_CONFIG)

BRANCH_FLOORPLAN_INPUTS := $(BRANCH_STAMPS)/synth $(BRANCH_CONFIG) $(BRANCH_SDC) \
  flow/pimc_branch/outline.tcl flow/pimc_branch/floorplan.tcl \
  flow/pimc_branch/tapcell.tcl flow/pimc_branch/pdn.tcl \
  flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl flow/scripts/spares.tcl

BRANCH_PLACE_INPUTS := $(BRANCH_STAMPS)/floorplan $(BRANCH_CONFIG) flow/scripts/scan_stitch.tcl \
  flow/pimc_branch/global_place.tcl flow/scripts/spares.tcl \
  flow/scripts/scan_chain.tcl flow/scripts/place_repair.tcl flow/scripts/rebuffer_chains.tcl

BRANCH_CTS_INPUTS := $(BRANCH_STAMPS)/place $(BRANCH_CONFIG) $(BRANCH_SDC) flow/pimc_branch/cts_post.tcl flow/scripts/clock_fanout.tcl \
  flow/scripts/rebuffer_chains.tcl flow/scripts/useful_skew.tcl

BRANCH_ROUTE_INPUTS := $(BRANCH_STAMPS)/cts $(BRANCH_CONFIG)

BRANCH_FINAL_INPUTS := $(BRANCH_STAMPS)/route $(BRANCH_CONFIG)

.PHONY: branch-synth branch-floorplan branch-place branch-cts branch-route branch-final
.PHONY: branch-check-floorplan branch-image branch-clean

branch-synth:
	@$(call run_stage,$(BRANCH_STAMPS)/synth,$(BRANCH_SYNTH_INPUTS), \
	  $(BRANCH_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $(BRANCH_RESULTS)/1_2_yosys.v $(BRANCH_WORK)/synth.v
	cp $(BRANCH_RESULTS)/1_synth.odb $(BRANCH_WORK)/synth.odb

branch-floorplan: branch-synth
	@$(call run_stage,$(BRANCH_STAMPS)/floorplan,$(BRANCH_FLOORPLAN_INPUTS), \
	  $(BRANCH_ORFS) do-floorplan)
	cp $(BRANCH_RESULTS)/2_floorplan.odb $(BRANCH_WORK)/floorplan.odb

branch-place: branch-floorplan
	@$(call run_stage,$(BRANCH_STAMPS)/place,$(BRANCH_PLACE_INPUTS), \
	  $(BRANCH_ORFS) do-place)
	cp $(BRANCH_RESULTS)/3_place.odb $(BRANCH_WORK)/placed.odb
	cp $(BRANCH_RESULTS)/3_place.sdc $(BRANCH_WORK)/placed.sdc

branch-cts: branch-place
	@$(call run_stage,$(BRANCH_STAMPS)/cts,$(BRANCH_CTS_INPUTS), \
	  $(BRANCH_ORFS) do-cts)
	cp $(BRANCH_RESULTS)/4_cts.odb $(BRANCH_WORK)/cts.odb

branch-route: branch-cts
	@$(call run_stage,$(BRANCH_STAMPS)/route,$(BRANCH_ROUTE_INPUTS), \
	  $(BRANCH_ORFS) do-route)
	cp $(BRANCH_RESULTS)/5_route.odb $(BRANCH_WORK)/routed.odb

branch-final: branch-route
	@$(call run_stage,$(BRANCH_STAMPS)/final,$(BRANCH_FINAL_INPUTS), \
	  $(BRANCH_ORFS) do-finish do-gds)
	cp $(BRANCH_RESULTS)/6_final.odb $(BRANCH_WORK)/final.odb
	cp $(BRANCH_RESULTS)/6_final.gds $(BRANCH_WORK)/final.gds
	cp $(BRANCH_RESULTS)/6_final.v $(BRANCH_WORK)/final.v

branch-check-floorplan: branch-place
	PLACED_DB=$(BRANCH_WORK)/placed.odb FLOORPLAN_DB=$(BRANCH_WORK)/floorplan.odb \
	  openroad -exit -no_splash scripts/check_floorplan_branch.tcl

branch-image: branch-place
	mkdir -p runs/img
	IMAGE_DB=$(BRANCH_WORK)/placed.odb IMAGE_FILE=$(BRANCH_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/scripts/layout_image.tcl
	convert $(BRANCH_WORK)/placed.png -colors 64 PNG8:runs/img/pimc_branch_placed.png

# Hand-off views: abstract LEF, netlist, and a timing view and SPEF per corner,
# each corner written in a session of its own. BRANCH_ABSTRACT_SOURCE=cts
# writes early views from the clock tree, with placement parasitics, so that
# the top can start before the partition is routed, and =place views with
# ideal clocks for the top's synthesis alone.
BRANCH_ABSTRACT_SOURCE ?= final
BRANCH_VIEWS := $(BRANCH_WORK)/views

# $(1) database, $(2) views folder, $(3) stage (final, cts or place)
write_branch_views = rm -rf $(2) && mkdir -p $(2) && \
	for corner in slow fast typ; do \
	  if [ $(3) = final ]; then \
	    EXTRACT_CORNER=$$corner EXTRACT_DB=$(1) EXTRACT_DIR=$(2) EXTRACT_NAME=pimc_branch \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/extract.tcl \
	      > $(2)/extract_$$corner.log 2>&1 || { tail -20 $(2)/extract_$$corner.log; exit 1; }; \
	  fi; \
	  VIEWS_CORNER=$$corner VIEWS_DB=$(1) VIEWS_DIR=$(2) \
	  VIEWS_SDC=constraints/pimc_branch_views.sdc VIEWS_STAGE=$(3) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/pimc_branch/views.tcl \
	    > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done && \
	cp constraints/pimc_branch_common.sdc constraints/pimc_branch_func.sdc \
	  constraints/pimc_branch_shift.sdc $(2)/

.PHONY: branch-views
branch-views: branch-$(BRANCH_ABSTRACT_SOURCE)
	$(call write_branch_views,$(BRANCH_WORK)/$(patsubst place,placed,$(BRANCH_ABSTRACT_SOURCE)).odb,$(BRANCH_VIEWS),$(BRANCH_ABSTRACT_SOURCE))

branch-clean:
	rm -rf $(BRANCH_WORK)

# ============================================================================
# TOP pimc
# ============================================================================

TOP_CONFIG       := flow/pimc/config.mk
TOP_WORK         := $(CURDIR)/build/pimc
TOP_RESULTS      := $(TOP_WORK)/results/ihp-sg13g2/pimc/base
TOP_STAMPS       := $(TOP_WORK)/stamps
TOP_BRANCH_VIEWS ?= $(BRANCH_WORK)/views

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
  BRANCH_VIEWS=$(TOP_BRANCH_VIEWS)

TOP_SDC   := constraints/pimc_flow.sdc constraints/pimc_func.sdc constraints/pimc_shift.sdc
# The views are named one by one: a wildcard is read when make starts, before
# a fresh build has written them, and the next make then rebuilt the whole top
# (run t17).
TOP_VIEWS := $(TOP_BRANCH_VIEWS)/pimc_branch.lef $(foreach corner,fast slow typ,$(TOP_BRANCH_VIEWS)/pimc_branch_$(corner).lib) \
  $(sort $(wildcard views/adc/*))

# The partition's RTL and the ADC's stub stay out, as in the flow's file list.
TOP_RTL := $(filter-out rtl/pimc_branch% rtl/pimc_sram_% rtl/quad_rx_adc.sv,$(sort $(wildcard rtl/*.sv)))

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_VIEWS)

TOP_FLOORPLAN_INPUTS := $(TOP_STAMPS)/synth $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS) \
  flow/pimc/outline.tcl flow/pimc/floorplan.tcl flow/pimc/adc_registers.tcl \
  flow/pimc/tapcell.tcl flow/pimc/pdn.tcl flow/pimc/pdn_adc.tcl \
  flow/pimc/fastroute.tcl flow/scripts/make_tracks.tcl flow/scripts/scan_swap.tcl

TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan $(TOP_CONFIG) flow/pimc/global_place.tcl \
  flow/pimc/adc_strip.tcl flow/pimc/adc_registers.tcl flow/pimc/scan_stitch.tcl flow/scripts/scan_chain.tcl \
  flow/scripts/spares.tcl

TOP_CTS_INPUTS := $(TOP_STAMPS)/place $(TOP_CONFIG) $(TOP_SDC) \
  flow/pimc/adc_clock.tcl flow/pimc/adc_registers.tcl flow/pimc/clock_align.tcl flow/pimc/cts_post.tcl flow/scripts/clock_fanout.tcl \
  flow/scripts/rebuffer_chains.tcl $(foreach corner,fast slow,$(TOP_BRANCH_VIEWS)/pimc_branch_$(corner).clock)

TOP_ROUTE_INPUTS := $(TOP_STAMPS)/cts $(TOP_CONFIG) flow/pimc/global_route_pre.tcl flow/pimc/global_route_post.tcl \
  flow/scripts/pin_diodes.tcl

TOP_FINAL_INPUTS := $(TOP_STAMPS)/route $(TOP_CONFIG)

TOP_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TOP_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: top-check-floorplan top-adc-clock top-avdd-drop top-image top-clean

top-synth: branch-views
	@$(call run_stage,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS), \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/synth.odb

top-floorplan: top-synth
	@$(call run_stage,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS), \
	  $(TOP_ORFS) do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-place: top-floorplan
	@$(call run_stage,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS), \
	  $(TOP_ORFS) do-place)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/placed.sdc

top-cts: top-place
	@$(call run_stage,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS), \
	  $(TOP_ORFS) do-cts)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb

top-route: top-cts
	@$(call run_stage,$(TOP_STAMPS)/route,$(TOP_ROUTE_INPUTS), \
	  $(TOP_ORFS) do-route)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb

top-final: top-route
	@$(call run_stage,$(TOP_STAMPS)/final,$(TOP_FINAL_INPUTS), \
	  $(TOP_ORFS) do-finish do-gds)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final.v

top-check-floorplan: top-place
	PLACED_DB=$(TOP_WORK)/placed.odb openroad -exit -no_splash scripts/check_floorplan_top.tcl

top-adc-clock: top-cts
	ODB=$(TOP_WORK)/cts.odb BRANCH_VIEWS=$(TOP_BRANCH_VIEWS) \
	  openroad -exit -no_splash scripts/adc_clock_skew.tcl

top-avdd-drop: top-place
	ODB=$(TOP_WORK)/placed.odb openroad -exit -no_splash scripts/avdd_drop.tcl

top-image: top-place
	mkdir -p runs/img
	openroad -exit -no_splash -db $(TOP_WORK)/placed.odb <<< "write_def $(TOP_WORK)/placed.def"
	$(PYTHON_EXE) flow/pimc/layout_image.py $(TOP_WORK)/placed.def $(TOP_WORK) \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_BRANCH_VIEWS)/pimc_branch.lef views/adc/quad_rx_adc.lef
	convert $(TOP_WORK)/placed.png -colors 64 PNG8:runs/img/pimc_placed.png
	convert $(TOP_WORK)/placed_adc.png -colors 64 PNG8:runs/img/pimc_placed_adc.png

# The eco variant of each level with its spare clusters marked.
.PHONY: spare-images
spare-images:
	mkdir -p runs/img
	$(PYTHON_EXE) scripts/spare_image.py $(BRANCH_ECO_RESULTS)/6_final.def $(BRANCH_WORK)/spares.png \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(PYTHON_EXE) scripts/spare_image.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_WORK)/spares.png \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_ECO_BRANCH_VIEWS)/pimc_branch.lef views/adc/quad_rx_adc.lef
	convert $(BRANCH_WORK)/spares.png -colors 32 PNG8:runs/img/pimc_branch_spares.png
	convert $(TOP_WORK)/spares.png -colors 32 PNG8:runs/img/pimc_spares.png

# The pin diodes of the partition's at_limit variant and of the top's eco variant, each level
# whole and a detail at one SRAM's pins (g_bank[1]) and at u_branch0's pins.
.PHONY: diode-images
diode-images:
	mkdir -p runs/img
	$(PYTHON_EXE) scripts/diode_image.py $(BRANCH_WORK)/results/ihp-sg13g2/pimc_branch/at_limit/6_final.def \
	  $(BRANCH_WORK)/diodes.png $(BRANCH_WORK)/diodes_detail.png 590,1015,700,1068 \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(PYTHON_EXE) scripts/diode_image.py $(TOP_ECO_RESULTS)/6_final.def $(TOP_WORK)/diodes.png $(TOP_WORK)/diodes_detail.png \
	  1905,1300,1995,1345 $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_ECO_BRANCH_VIEWS)/pimc_branch.lef views/adc/quad_rx_adc.lef
	convert $(BRANCH_WORK)/diodes.png -colors 32 PNG8:runs/img/pimc_branch_diodes.png
	convert $(BRANCH_WORK)/diodes_detail.png -colors 32 PNG8:runs/img/pimc_branch_diodes_detail.png
	convert $(TOP_WORK)/diodes.png -colors 32 PNG8:runs/img/pimc_diodes.png
	convert $(TOP_WORK)/diodes_detail.png -colors 32 PNG8:runs/img/pimc_diodes_detail.png

top-clean:
	rm -rf $(TOP_WORK)

# ============================================================================
# CHECKS
# ============================================================================

# The test command of the README. Each check below is one make target, so a
# single one can be repeated by hand. The benches and function runs go beside
# the partition's placement, 10 threads in all. They are held to 4 processors,
# because the sign-off command runs its tools side by side and took up to 15
# threads when free. The checks after the placement copy its database again
# before they read it, so they run one after another.
CI_SIDE_CHECKS := adc-views top-unit branch-unit xcheck top-function branch-function antenna-tests
CI_PLACE_CHECKS := branch-place branch-floorplan branch-early top-early top-floorplan floorplan-bad-inputs
CI_CHECKS := $(CI_SIDE_CHECKS) $(CI_PLACE_CHECKS)
CI_SIDE_CPUS ?= 4
CI_PLACE_CORES ?= 6

.PHONY: test $(addprefix check-,$(CI_CHECKS))
test:
	scripts/run_checks.sh --lane --cpus $(CI_SIDE_CPUS) $(CI_SIDE_CHECKS) \
	  --chain NUM_CORES=$(CI_PLACE_CORES) $(CI_PLACE_CHECKS)

check-adc-views:
	python3 tests/adc_views/check_views.py

check-top-unit:
	tests/top/run.sh

check-branch-unit:
	tests/branch/run.sh

check-xcheck:
	tests/xcheck/run.sh

check-top-function:
	rm -rf build/signoff_ci/pimc_function
	signoff run signoff/pimc.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/pimc_function

check-branch-function:
	rm -rf build/signoff_ci/pimc_branch_function
	signoff run signoff/pimc_branch.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/pimc_branch_function

check-branch-place: branch-place

check-branch-early: branch-place
	rm -rf build/signoff_ci/pimc_branch_early
	signoff run signoff/pimc_branch.toml --early $(BRANCH_WORK)/placed.odb --out build/signoff_ci/pimc_branch_early

check-branch-floorplan: branch-check-floorplan

check-top-early:
	$(MAKE) --no-print-directory top-synth BRANCH_ABSTRACT_SOURCE=place
	rm -rf build/signoff_ci/pimc_early
	signoff run signoff/pimc.toml --early $(TOP_WORK)/synth.v --out build/signoff_ci/pimc_early

# The top is placed against the partition's placement views, for the spare
# rules and the rest of its floorplan check.
check-top-floorplan:
	$(MAKE) --no-print-directory top-check-floorplan BRANCH_ABSTRACT_SOURCE=place

# Damaged copies of both placed databases must fail the spare rules.
check-floorplan-bad-inputs:
	tests/floorplan/run.sh pimc_branch pimc

# ============================================================================
# SIGN-OFF
# ============================================================================

# The top's parasitics at each corner, for the project's own timing scripts
# and for the ECO.

.PHONY: top-spef top-eco
top-spef: top-final
	mkdir -p $(TOP_WORK)/spef
	for corner in slow fast typ; do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(TOP_WORK)/final.odb EXTRACT_DIR=$(TOP_WORK)/spef EXTRACT_NAME=pimc \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/extract.tcl \
	    > $(TOP_WORK)/spef/extract_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/spef/extract_$$corner.log; exit 1; }; \
	done

# Hand-off views of the routed top: abstract LEF, netlist, and a timing view
# per corner, each corner written in a session of its own, with the
# parasitics of top-spef.
TOP_VIEWS_DIR := $(TOP_WORK)/views

# $(1) database, $(2) views folder, $(3) parasitics folder, $(4) partition views, $(5) GDS
write_top_views = rm -rf $(2) && mkdir -p $(2) && \
	for corner in slow fast typ; do \
	  VIEWS_CORNER=$$corner VIEWS_DB=$(1) VIEWS_DIR=$(2) \
	  VIEWS_SDC=constraints/pimc_flow.sdc SPEF_DIR=$(3) \
	  BRANCH_VIEWS=$(4) ADC_VIEWS=views/adc \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/pimc/views.tcl \
	    > $(2)/views_$$corner.log 2>&1 || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done && \
	cp $(3)/pimc_*.spef $(5) $(2)/ && \
	cp constraints/pimc_flow.sdc constraints/pimc_func.sdc constraints/pimc_shift.sdc $(2)/

.PHONY: top-views
top-views: top-spef
	$(call write_top_views,$(TOP_WORK)/final.odb,$(TOP_VIEWS_DIR),$(TOP_WORK)/spef,$(TOP_BRANCH_VIEWS),$(TOP_WORK)/final.gds)

# ECO on a routed level (flow/scripts/eco.tcl): useful skew (partition only),
# setup by sizing, hold, slew and capacitance with the level's extracted
# parasitics, the touched nets routed again, written as the FLOW_VARIANT eco
# and streamed to GDS; the partition's views of it go to views_eco, the top's
# parasitics to spef_eco and its views to views_eco. make signoff judges the
# partition's eco variant (signoff/pimc_branch.toml -D variant=eco), its
# at_limit variant, and the top's eco variant around the at_limit partition
# (eco/eco.mk). Each ECO stage runs only when the content of its inputs or its
# settings changed.
STD_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
BRANCH_ECO_RESULTS := $(BRANCH_WORK)/results/ihp-sg13g2/pimc_branch/eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/pimc/eco
ECO_HOLD_MARGIN ?= 0.05

# The partition's ECO runs in passes, each from the one before and its
# extracted parasitics. A pass is ROUNDS:CAP:PORT:MARGIN: rounds of useful
# skew, the capacitance margin (empty for no slew and capacitance repair), the
# skew buffers that a register on a port path may take, and the setup margin
# of the sizing (empty for none). The first pass takes port
# registers off their skew buffers, adds skew and repairs slew and capacitance;
# the second repairs what the first's routing moved (run b7: a buffer that
# the first pass's capacitance repair added drove 206 fF after routing); the
# third lets port registers take one skew buffer (run b8: the head of scan
# chain 2, taken off three, missed setup by 0.166 ns); the fourth repeats it
# once the registers that took too much skew have given one buffer back (run
# b9: u_array/slope_q[11], whose own paths missed by 0.08 ns at b8); the fifth
# lets port registers take two (run b10: the head of scan chain 2 missed by
# 0.067 ns with one, and the port skew was 0.353 ns against 0.5 ns); the sixth
# sizes with a setup margin of 0.05 ns (run b11: b10 missed by 0.010 ns at
# sign-off where its own timing met); the seventh sizes again with that margin
# and no skew (run b12, the clean-checkout make signoff: the sixth pass's
# routing left a clock gate's enable at -0.005 ns at sign-off, which the
# seventh pass met by pin swaps in run b13). Every pass first lets such
# registers give a buffer back; in runs b6 to b8 that step did not exist yet.
# Every pass sizes with the setup margin of 0.05 ns: in runs b33 and b34 the
# third to fifth passes, sizing to a margin of 0, ended at +0.0085 ns, under
# the judge's margin of 0.01 ns, and changed nothing, until the sixth.
BRANCH_ECO_PASSES ?= 4:20:0:0.05 2::0:0.05 2::1:0.05 2::1:0.05 2::2:0.05 2::2:0.05 0::2:0.05
BRANCH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# Every ECO pass puts a diode beside each input of these blocks and each gate that they drive, on
# the nets that hold none (flow/scripts/pin_diodes.tcl): the SRAMs in the partition, whose own wire
# takes up to 41% of the antenna limit, and at the top the partitions and the ADC, whose diodes the
# flow places before its first route (flow/pimc/global_route_pre.tcl).
BRANCH_DIODE_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_DIODE_MASTERS := pimc_branch quad_rx_adc
TOP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
BRANCH_ECO_SLOW_LIBS := $(STD_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
BRANCH_ECO_FAST_LIBS := $(STD_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

# One ECO pass in a recipe's shell, from the database $$db and the parasitics
# in $$spef into the folder $$out, then the pass's own extraction, after
# which $$db and $$spef name the pass's results.
#   $(1) slow Liberty files, $(2) fast Liberty files, $(3) design name,
#   $(4) the pass's settings of flow/scripts/eco.tcl
eco_pass = rm -rf $$out && mkdir -p $$out && \
	  ECO_LIBS_SLOW="$(1)" ECO_LIBS_FAST="$(2)" \
	  ECO_SPEF_SLOW=$$spef/$(3)_slow.spef ECO_SPEF_FAST=$$spef/$(3)_fast.spef \
	  ECO_IN=$$db ECO_OUT=$$out/6_final.odb ECO_DEF=$$out/6_final.def ECO_VERILOG=$$out/6_final.v \
	  ECO_THREADS=$(NUM_CORES) $(4) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/eco.tcl > $$out/eco.log 2>&1 \
	    || { tail -20 $$out/eco.log; exit 1; }; \
	  for corner in slow fast; do \
	    EXTRACT_CORNER=$$corner EXTRACT_DB=$$out/6_final.odb EXTRACT_DIR=$$out EXTRACT_NAME=$(3) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/extract.tcl \
	      > $$out/extract_$$corner.log 2>&1 || exit 1; \
	  done; \
	  db=$$out/6_final.odb; spef=$$out

# After each pass, the judge (flow/scripts/eco_judge.sh) times the pass's
# extracted parasitics as sign-off does, one corner and one mode a session, and
# the passes stop once it finds every slack at ECO_JUDGE_MARGIN or more and no
# slew or capacitance over its limit (run b12 took seven passes, 79 minutes, and
# its own timing read 0.02 ns better than sign-off's).
#   $(1) slow Liberty files, $(2) fast Liberty files, $(3) design name,
#   $(4) functional SDC, $(5) shift SDC
ECO_JUDGE_MARGIN ?= 0.01
eco_judge = flow/scripts/eco_judge.sh $$db $$spef $(3) "$(1)" "$(2)" $(4) $(5) $(ECO_JUDGE_MARGIN) \
	    | tee $$out/judge.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -eq 0 ]; then break; elif [ $$status -ne 1 ]; then exit 1; fi;

.PHONY: branch-eco top-eco branch-eco-run top-eco-run
BRANCH_ECO_INPUTS := $(BRANCH_STAMPS)/final flow/scripts/eco.tcl flow/scripts/eco_judge.tcl flow/scripts/eco_judge.sh flow/scripts/useful_skew.tcl \
  flow/scripts/pin_diodes.tcl flow/scripts/cap_limit.tcl flow/scripts/window.tcl flow/scripts/extract.tcl flow/pimc_branch/views.tcl $(BRANCH_SDC)

branch-eco: branch-views
	@$(call run_stage_text,$(BRANCH_STAMPS)/eco,$(BRANCH_ECO_INPUTS), \
	  $(MAKE) --no-print-directory branch-eco-run,$(BRANCH_ECO_PASSES) $(ECO_HOLD_MARGIN) $(ECO_JUDGE_MARGIN) $(BRANCH_DONT_USE) $(BRANCH_DIODE_MASTERS))

branch-eco-run:
	mkdir -p $(BRANCH_WORK)/logs/ihp-sg13g2/pimc_branch/eco $(BRANCH_WORK)/reports/ihp-sg13g2/pimc_branch/eco
	db=$(BRANCH_WORK)/final.odb; spef=$(BRANCH_VIEWS); pass=0; \
	for step in $(BRANCH_ECO_PASSES); do \
	  pass=$$((pass + 1)); out=$(BRANCH_WORK)/eco_pass$$pass; \
	  IFS=: read rounds cap port margin <<< "$$step"; \
	  $(call eco_pass,$(BRANCH_ECO_SLOW_LIBS),$(BRANCH_ECO_FAST_LIBS),pimc_branch, \
	    ECO_SDC=constraints/pimc_branch_flow.sdc ECO_LAYERS=Metal2-Metal5 \
	    ECO_SKEW_ROUNDS=$$rounds ECO_PORT_SKEW_BUFFERS=$$port ECO_SETUP=1 ECO_SETUP_MARGIN=$${margin:-0} \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$$cap ECO_DONT_USE='$(BRANCH_DONT_USE)' ECO_DIODE_MASTERS=$(BRANCH_DIODE_MASTERS)); \
	  $(call eco_judge,$(BRANCH_ECO_SLOW_LIBS),$(BRANCH_ECO_FAST_LIBS),pimc_branch, \
	    constraints/pimc_branch_func.sdc,constraints/pimc_branch_shift.sdc) \
	done; \
	rm -rf $(BRANCH_ECO_RESULTS) && mkdir -p $(BRANCH_ECO_RESULTS) && \
	cp $$db $$out/6_final.def $$out/6_final.v $(BRANCH_ECO_RESULTS)/
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BRANCH_CONFIG) WORK_HOME=$(BRANCH_WORK) FLOW_VARIANT=eco \
	  NUM_CORES=$(NUM_CORES) do-gds
	$(call write_branch_views,$(BRANCH_ECO_RESULTS)/6_final.odb,$(BRANCH_WORK)/views_eco,final)

# The top's ECO reads the partition's views of TOP_ECO_BRANCH_VIEWS and merges
# the partition's GDS of TOP_ECO_BRANCH_GDS: those of the partition's at_limit
# variant (eco/eco.mk), which the top's checks also read. The ADC's control
# pins have a window of about 1.3 ns between the sheet's hold and its setup at
# 65%, which the ECO tunes (flow/scripts/window.tcl).
TOP_ECO_BRANCH_RESULTS ?= $(BRANCH_WORK)/results/ihp-sg13g2/pimc_branch/at_limit
TOP_ECO_BRANCH_VIEWS ?= $(BRANCH_WORK)/views_at_limit
TOP_ECO_BRANCH_GDS ?= $(TOP_ECO_BRANCH_RESULTS)/6_final.gds
TOP_ECO_WINDOW_PINS ?= u_adc/ctrl*
TOP_ECO_WINDOW_MARGIN ?= 0.1
# Passes of the top's ECO, each from the one before and its extracted
# parasitics, given as the rounds of useful skew of each pass, port
# registers aside (flow/scripts/useful_skew.tcl); the passes stop once the
# judge finds them clean. Three passes by sizing come first (run t9: a
# register-file path that the ECO's sizing met at +0.021 ns read -0.016 ns
# after routing and extraction; run t11: after two passes u_adc/ctrl[2] read
# -0.003 ns and two nets were over their capacitance limit, which a third
# pass with flow/scripts/cap_limit.tcl met in run t12). Run t21, the
# clean-checkout make signoff of 0dd30fa, left setup at -0.047 ns after its
# three (u_basis.mix_qc_high[22] and [20], whose paths sizing no longer
# shortened); trial t21x ran two more passes with two rounds of skew from
# there, which delayed those registers' clocks by one buffer each and were
# judged clean (+0.080 ns setup, +0.071 ns hold). A sixth pass by sizing
# alone is left for what the skew's routing moves (t21x: u_adc/ctrl[6] at
# -0.108 ns after its first skew pass).
TOP_ECO_PASSES ?= 0 0 0 2 2 0
TOP_ECO_SETUP_MARGIN ?= 0.05
# Every pass times the partitions' outputs at their budget's share, at the
# slow corner (flow/scripts/eco_budgets.tcl; run t21: sign-off met and the
# budget check missed by 0.060 ns at u_branch3/rb_data[31]), from the
# budgets that scripts/budgets/partition.tcl reads from the partition's
# functional SDC. The uncertainty is the setup uncertainty of the top's SDC
# at its registers; a capture with more is held the tighter for it. The
# judge then also runs the budget check in the functional mode at both
# corners; make signoff runs it in both modes.
TOP_ECO_BUDGET_UNCERTAINTY ?= 0.22
# The partitions' inputs are held too where they come within 0.15 ns of the
# end of their outside share (run t30: u_branch0/scan_in[1] at -0.096 ns after
# three passes, since the view's check let the input buffer stay at buf_1).
# The derates are those of constraints/pimc_flow.sdc, and the functional mode
# holds scan_en and test_mode at 0 (constraints/pimc_func.sdc).
TOP_ECO_BUDGET_DERATES ?= 0.95 1.05
TOP_ECO_BUDGET_HOLD ?= scan_en=0 test_mode=0
TOP_ECO_BUDGET_INPUT_MARGIN ?= 0.15
# The hold side is held at the fast corner in the same way, after the setup
# repair and ahead of the hold repair, with the functional mode's budgets at
# that corner: the partitions' outputs change no later than their share
# allows, and the inputs that come within TOP_ECO_BUDGET_INPUT_MARGIN of the
# start of their share are checked against it (trial t31b). The uncertainty is
# the hold uncertainty of the top's SDC at its registers and, in the ECO, at
# the partitions' clk pins.
TOP_ECO_BUDGET_HOLD_UNCERTAINTY ?= 0.05
TOP_ECO_BUDGETS := $(TOP_WORK)/eco_budgets
TOP_ECO_SLOW_LIBS = $(STD_LIB)_slow_1p08V_125C.lib $(TOP_ECO_BRANCH_VIEWS)/pimc_branch_slow.lib views/adc/quad_rx_adc_slow.lib
TOP_ECO_FAST_LIBS = $(STD_LIB)_fast_1p32V_m40C.lib $(TOP_ECO_BRANCH_VIEWS)/pimc_branch_fast.lib views/adc/quad_rx_adc_fast.lib
TOP_ECO_INPUTS := $(TOP_STAMPS)/final $(BRANCH_STAMPS)/at_limit flow/scripts/eco.tcl flow/scripts/eco_judge.tcl flow/scripts/eco_judge.sh flow/scripts/window.tcl \
  flow/scripts/rebuffer_chains.tcl flow/scripts/pin_diodes.tcl \
  flow/scripts/cap_limit.tcl flow/scripts/eco_budgets.tcl $(wildcard scripts/budgets/*) \
  flow/pimc/eco_sdc.tcl flow/scripts/extract.tcl flow/pimc/views.tcl $(TOP_SDC) $(sort $(wildcard views/adc/*))

top-eco: top-spef branch-at-limit
	@$(call run_stage_text,$(TOP_STAMPS)/eco,$(TOP_ECO_INPUTS), \
	  $(MAKE) --no-print-directory top-eco-run, \
	  $(ECO_HOLD_MARGIN) $(ECO_JUDGE_MARGIN) $(TOP_ECO_WINDOW_PINS) $(TOP_ECO_WINDOW_MARGIN) $(TOP_ECO_PASSES) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_BUDGET_UNCERTAINTY) $(TOP_ECO_BUDGET_DERATES) $(TOP_ECO_BUDGET_HOLD) $(TOP_ECO_BUDGET_INPUT_MARGIN) $(TOP_ECO_BUDGET_HOLD_UNCERTAINTY) $(TOP_ECO_BRANCH_VIEWS) $(TOP_DIODE_MASTERS))

top-eco-run:
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/ihp-sg13g2/pimc/eco $(TOP_WORK)/reports/ihp-sg13g2/pimc/eco
	rm -rf $(TOP_ECO_BUDGETS) && \
	TOP_ODB=$(TOP_WORK)/final.odb TOP_SPEF='$(TOP_WORK)/spef/pimc_{corner}.spef' BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) \
	  BUDGET_OUT=$(TOP_ECO_BUDGETS) BUDGET_MODES=func BUDGET_CORNERS='slow fast' BUDGET_THREADS=$(NUM_CORES) \
	  scripts/budgets/run.sh > $(TOP_ECO_BUDGETS).log 2>&1; \
	tail -1 $(TOP_ECO_BUDGETS).log; \
	test -s $(TOP_ECO_BUDGETS)/func_slow/partition.txt -a -s $(TOP_ECO_BUDGETS)/func_fast/partition.txt \
	  || { tail -20 $(TOP_ECO_BUDGETS).log; exit 1; }
	db=$(TOP_WORK)/final.odb; spef=$(TOP_WORK)/spef; pass=0; \
	for rounds in $(TOP_ECO_PASSES); do \
	  pass=$$((pass + 1)); out=$(TOP_WORK)/eco_pass$$pass; \
	  $(call eco_pass,$(TOP_ECO_SLOW_LIBS),$(TOP_ECO_FAST_LIBS),pimc, \
	    ECO_SDC=constraints/pimc_flow.sdc ECO_SDC_EXTRA=flow/pimc/eco_sdc.tcl ECO_LAYERS=Metal2-TopMetal1 \
	    ECO_SKEW_ROUNDS=$$rounds ECO_PORT_SKEW_BUFFERS=0 ECO_SETUP=1 ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=20 \
	    ECO_WINDOW_PINS='$(TOP_ECO_WINDOW_PINS)' ECO_WINDOW_MARGIN=$(TOP_ECO_WINDOW_MARGIN) ECO_DONT_USE='$(TOP_DONT_USE)' ECO_UNCHAIN=1 \
	    ECO_DIODE_MASTERS='$(TOP_DIODE_MASTERS)' \
	    ECO_BUDGETS=$(TOP_ECO_BUDGETS)/func_slow/partition.txt ECO_BUDGET_MASTER=pimc_branch \
	    ECO_BUDGET_UNCERTAINTY=$(TOP_ECO_BUDGET_UNCERTAINTY) ECO_BUDGET_DERATES='$(TOP_ECO_BUDGET_DERATES)' \
	    ECO_BUDGET_HOLD='$(TOP_ECO_BUDGET_HOLD)' ECO_BUDGET_INPUT_MARGIN=$(TOP_ECO_BUDGET_INPUT_MARGIN) \
	    ECO_BUDGETS_FAST=$(TOP_ECO_BUDGETS)/func_fast/partition.txt \
	    ECO_BUDGET_HOLD_UNCERTAINTY=$(TOP_ECO_BUDGET_HOLD_UNCERTAINTY)); \
	  TOP_ODB=$$db TOP_SPEF="$$spef/pimc_{corner}.spef" BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) \
	    BUDGET_OUT=$$out/budgets BUDGET_MODES=func BUDGET_CORNERS='slow fast' BUDGET_THREADS=4 \
	    scripts/budgets/run.sh > $$out/budgets.log 2>&1 & budget_pid=$$!; \
	  flow/scripts/eco_judge.sh $$db $$spef pimc "$(TOP_ECO_SLOW_LIBS)" "$(TOP_ECO_FAST_LIBS)" \
	    constraints/pimc_func.sdc constraints/pimc_shift.sdc $(ECO_JUDGE_MARGIN) | tee $$out/judge.log; \
	  status=$${PIPESTATUS[0]}; \
	  wait $$budget_pid; budget=$$?; \
	  tail -1 $$out/budgets.log; \
	  if [ $$status -gt 1 ]; then exit 1; fi; \
	  if [ $$status -eq 0 ] && [ $$budget -eq 0 ]; then break; fi; \
	done; \
	cp $$db $$out/6_final.def $$out/6_final.v $(TOP_ECO_RESULTS)/
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco \
	  NUM_CORES=$(NUM_CORES) BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) BRANCH_GDS=$(TOP_ECO_BRANCH_GDS) do-gds
	rm -rf $(TOP_WORK)/spef_eco && mkdir -p $(TOP_WORK)/spef_eco
	for corner in slow fast typ; do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(TOP_ECO_RESULTS)/6_final.odb EXTRACT_DIR=$(TOP_WORK)/spef_eco EXTRACT_NAME=pimc \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/extract.tcl \
	    > $(TOP_WORK)/spef_eco/extract_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/spef_eco/extract_$$corner.log; exit 1; }; \
	done
	$(call write_top_views,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_WORK)/views_eco,$(TOP_WORK)/spef_eco,$(TOP_ECO_BRANCH_VIEWS),$(TOP_ECO_RESULTS)/6_final.gds)

# Both levels to GDS with the hand-off views and through the ECO stages, then
# the sign-off command and the project's own scripts on the partition's eco
# variant and, in eco/eco.mk, on its at_limit variant and on the top. The scan
# chains are those of the base variant, which the ECOs do not restitch.
SIGNOFF_CHECKS := branch-signoff branch-final-floorplan branch-scan-shift start-state branch-antenna
SIGNOFF_TOP_CHECKS := top-final-floorplan top-final-adc-clock top-final-avdd-drop flat-timing \
  budgets top-scan-shift

.PHONY: signoff $(addprefix check-,$(SIGNOFF_CHECKS))
signoff: top-eco
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

check-branch-signoff:
	rm -rf build/signoff/pimc_branch
	signoff run signoff/pimc_branch.toml -D variant=eco --out build/signoff/pimc_branch

check-top-signoff:
	rm -rf build/signoff/pimc_at_limit
	signoff run signoff/pimc_at_limit.toml --out build/signoff/pimc_at_limit

check-branch-final-floorplan:
	PLACED_DB=$(BRANCH_ECO_RESULTS)/6_final.odb FLOORPLAN_DB=$(BRANCH_WORK)/floorplan.odb \
	  openroad -exit -no_splash scripts/check_floorplan_branch.tcl

check-top-final-floorplan:
	PLACED_DB=$(TOP_ECO_RESULTS)/6_final.odb openroad -exit -no_splash scripts/check_floorplan_top.tcl

check-top-final-adc-clock:
	ODB=$(TOP_ECO_RESULTS)/6_final.odb SPEF_SLOW=$(TOP_WORK)/spef_eco/pimc_slow.spef \
	  SPEF_FAST=$(TOP_WORK)/spef_eco/pimc_fast.spef BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) \
	  openroad -exit -no_splash scripts/adc_clock_skew.tcl

check-top-final-avdd-drop:
	ODB=$(TOP_ECO_RESULTS)/6_final.odb openroad -exit -no_splash scripts/avdd_drop.tcl

# The top's supply straps fed only at their west and east ends, with the power
# of both sign-off runs at the workload.
STRAP_DROP_INPUTS = TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_POWER=build/signoff/pimc_at_limit/power/instances.tsv \
  BRANCH_REPORT=build/signoff/pimc_branch_at_limit/report.json TECH_LEF=$(TOP_TECH_LEF)

check-top-strap-drop:
	$(STRAP_DROP_INPUTS) scripts/strap_drop/run.sh

check-branch-scan-shift:
	scripts/scan_shift/run.sh pimc_branch $(BRANCH_ECO_RESULTS)/6_final.v

check-top-scan-shift:
	scripts/scan_shift/run.sh pimc $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_BRANCH_RESULTS)/6_final.v

check-start-state:
	tests/start_state/run.sh $(BRANCH_ECO_RESULTS)/6_final.v

# Antenna ratios in the GDS, layer by layer, with the gates and wires inside the SRAMs and the
# partitions, which neither the flow's check_antennas nor the sign-off command sees
# (scripts/antenna/run.sh).
ANTENNA_THREADS ?= 4
.PHONY: check-branch-antenna check-top-antenna check-antenna-tests
check-branch-antenna:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna/run.sh $(BRANCH_ECO_RESULTS)/6_final.gds pimc_branch \
	  build/antenna/pimc_branch $(BRANCH_ECO_RESULTS)/6_final.odb

check-top-antenna:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna/run.sh $(TOP_ECO_RESULTS)/6_final.gds pimc \
	  build/antenna/pimc $(TOP_ECO_RESULTS)/6_final.odb

# The check on small drawn layouts and on inputs that it must reject.
check-antenna-tests:
	tests/antenna/run.sh build/antenna_tests

# Flat timing reads the top's and each partition copy's parasitics, scaled to
# the corner.
FLAT_TIMING_INPUTS = TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v BRANCH_NETLIST=$(TOP_ECO_BRANCH_RESULTS)/6_final.v \
  TOP_SPEF=$(TOP_WORK)/spef_eco/pimc_{corner}.spef BRANCH_SPEF=$(TOP_ECO_BRANCH_VIEWS)/pimc_branch_{corner}.spef \
  BRANCH_LIB=$(TOP_ECO_BRANCH_VIEWS)/pimc_branch_{corner}.lib

check-flat-timing:
	$(FLAT_TIMING_INPUTS) scripts/flat_timing/run.sh

# The outside shares of the partition's port budgets at every copy in the top.
check-budgets:
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_SPEF=$(TOP_WORK)/spef_eco/pimc_{corner}.spef \
	  BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) scripts/budgets/run.sh

# The bad-input runs of the scripts above, which must be rejected.
.PHONY: own-check-tests
own-check-tests:
	tests/antenna/run.sh build/antenna_tests
	tests/scan_shift/run.sh $(BRANCH_RESULTS)/6_final.v
	$(FLAT_TIMING_INPUTS) tests/flat_timing/run.sh
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_SPEF=$(TOP_WORK)/spef_eco/pimc_{corner}.spef \
	  BRANCH_VIEWS=$(TOP_ECO_BRANCH_VIEWS) tests/budgets/run.sh
	tests/start_state/run.sh --bad-input
	$(STRAP_DROP_INPUTS) tests/strap_drop/run.sh
	tests/floorplan/run.sh pimc_branch pimc

# ============================================================================
# HAND-OFF
# ============================================================================

# Every view of both levels and the ADC's, from the variants that make signoff
# judges, in one folder with a manifest, each view read back by the tool that
# consumes it. handoff-run collects and reads back an existing
# build alone, for example with BRANCH_WORK and TOP_WORK pointing at it.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
RUN_NAME ?= unnamed

.PHONY: handoff handoff-run handoff-tests
handoff: top-eco
	$(MAKE) --no-print-directory handoff-run

# The views are the partition's at_limit variant and the top's eco variant,
# with the change that the manifest records.
HANDOFF_BRANCH_RESULTS ?= $(TOP_ECO_BRANCH_RESULTS)
HANDOFF_BRANCH_VIEWS   ?= $(TOP_ECO_BRANCH_VIEWS)
HANDOFF_TOP_RESULTS    ?= $(TOP_ECO_RESULTS)
HANDOFF_TOP_VIEWS      ?= $(TOP_WORK)/views_eco
HANDOFF_CHANGE         ?= none

handoff-run:
	HANDOFF_DIR=$(HANDOFF_DIR) RUN_NAME='$(RUN_NAME)' HANDOFF_CHANGE='$(HANDOFF_CHANGE)' \
	  HANDOFF_BRANCH_RESULTS=$(HANDOFF_BRANCH_RESULTS) HANDOFF_BRANCH_VIEWS=$(HANDOFF_BRANCH_VIEWS) \
	  HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_TOP_VIEWS=$(HANDOFF_TOP_VIEWS) \
	  HANDOFF_TOP_SPEF=$(TOP_WORK)/spef_eco HANDOFF_ADC_VIEWS=$(CURDIR)/views/adc \
	  scripts/handoff/collect.sh
	scripts/handoff/read_back.sh $(HANDOFF_DIR)

# Bad views, made from the hand-off of HANDOFF_DIR, which the read-back must reject.
handoff-tests:
	tests/handoff/run.sh $(HANDOFF_DIR) $(HANDOFF_DIR)_tests
include eco/eco.mk
