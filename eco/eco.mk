# ============================================================================
# ECO at_limit (readback word 0, bit 30)
# ============================================================================

# The change lives in eco/patches, applied in name order to a copy of the
# sources in build/eco/src. The released files are never touched. Every
# target runs from one processor when make is started under taskset -c.
ECO_WORK    := $(CURDIR)/build/eco
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/patches/*.patch))
ECO_TREE    := rtl model tb tests doc flow constraints design.json designs

.PHONY: eco-src eco-bench eco-bench-release eco-bench-unpatched-rtl eco-mutants eco-synth eco-gates
.PHONY: eco-gate-bench eco-gate-bench-top eco-start-state eco-all eco-clean

# Each patch is tried first and applied only whole, with no fuzz. patch is
# used rather than git apply, which skips files outside the current folder
# when the copy lies inside a repository.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "apply $$(basename $$patch)"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --dry-run --quiet < $$patch \
	    && patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --quiet < $$patch || exit 1; \
	done

# PATCHED BENCH
eco-bench: eco-src
	eco/bench.sh branch $(ECO_SRC) $(ECO_WORK)/bench/branch
	eco/bench.sh top $(ECO_SRC) $(ECO_WORK)/bench/top

# The released bench on the released RTL, which must still pass.
eco-bench-release:
	eco/bench.sh branch $(CURDIR) $(ECO_WORK)/release/branch
	eco/bench.sh top $(CURDIR) $(ECO_WORK)/release/top

# The patched bench on the released partition RTL must fail at both levels.
# Its summary goes to build/eco/unpatched_rtl/summary.txt.
ECO_RELEASE_BRANCH_FILES = $(CURDIR)/rtl/pimc_sram_256x32.sv $(sort $(wildcard $(CURDIR)/rtl/pimc_branch*.sv))

eco-bench-unpatched-rtl: eco-src
	rm -rf $(ECO_WORK)/unpatched_rtl && mkdir -p $(ECO_WORK)/unpatched_rtl
	for level in branch top; do \
	  if ECO_BRANCH_FILES="$(ECO_RELEASE_BRANCH_FILES)" eco/bench.sh $$level $(ECO_SRC) \
	    $(ECO_WORK)/unpatched_rtl/$$level >> $(ECO_WORK)/unpatched_rtl/summary.txt; then \
	    echo "the patched $$level bench passed on the released RTL"; exit 1; \
	  fi; \
	done
	cat $(ECO_WORK)/unpatched_rtl/summary.txt
	grep -q "^branch tests/cases/branch/limits: FAIL" $(ECO_WORK)/unpatched_rtl/summary.txt
	grep -q "^top limits: FAIL" $(ECO_WORK)/unpatched_rtl/summary.txt

# Mutants of the patched decoder and select, each of which the patched
# partition bench must fail (eco/mutants.sh).
eco-mutants: eco-src
	eco/mutants.sh $(ECO_SRC) $(ECO_WORK)/mutants

# PARTITION SYNTHESIS
# The release's own synthesis stage and settings (flow/pimc_branch/config.mk)
# on the patched RTL, run from the copy so that the copy's RTL is read.
ECO_SYNTH_CORES ?= 2
ECO_SYNTH_WORK  := $(ECO_WORK)/pimc_branch
ECO_NETLIST     := $(ECO_WORK)/pimc_branch_synth.v

eco-synth: eco-src
	rm -rf $(ECO_SYNTH_WORK)
	cd $(ECO_SRC) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ECO_SRC)/flow/pimc_branch/config.mk WORK_HOME=$(ECO_SYNTH_WORK) \
	  FLOW_VARIANT=base NUM_CORES=$(ECO_SYNTH_CORES) do-yosys-canonicalize do-yosys
	cp $(ECO_SYNTH_WORK)/results/ihp-sg13g2/pimc_branch/base/1_2_yosys.v $(ECO_NETLIST)

# GATE LIST
# The gate list added to a netlist of the release, by default the partition's
# synthesis in this build, for the gate-level bench before the physical ECO.
ECO_RELEASE_NETLIST ?= $(BRANCH_RESULTS)/1_2_yosys.v
ECO_GATES_NETLIST   ?= $(ECO_WORK)/release_gates.v

eco-gates:
	python3 eco/apply_gates.py $(ECO_RELEASE_NETLIST) $(ECO_GATES_NETLIST)

# GATE-LEVEL BENCH
# The kit's Verilog models keep their flops in primitives that Verilator does
# not clock, so the cells come from the Liberty functions, as in
# tests/start_state/run.sh. The clock gate has none and takes the bench's
# stand-in.
ECO_LIBERTY      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_CELLS        := $(ECO_WORK)/cells/cells.v
ECO_GATE_NETLIST ?= $(ECO_NETLIST)

$(ECO_CELLS): $(ECO_LIBERTY)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# The partition bench on a netlist, by default the synthesis above, into
# ECO_GATE_WORK. A later ECO netlist is run with ECO_GATE_NETLIST=path.
ECO_GATE_WORK ?= $(ECO_WORK)/gate/synth

eco-gate-bench: $(ECO_CELLS)
	ECO_BRANCH_FILES="$(ECO_GATE_NETLIST) $(ECO_CELLS)" eco/bench.sh branch $(ECO_SRC) $(ECO_GATE_WORK)

# The top bench on a top netlist around a partition netlist, by default the
# top's and the partition's eco variants in this build, for the cases in
# ECO_GATE_TOP_CASES (all when empty).
ECO_GATE_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
ECO_GATE_TOP_WORK    ?= $(ECO_WORK)/gate/top
ECO_GATE_TOP_CASES   ?=

eco-gate-bench-top: $(ECO_CELLS)
	ECO_BRANCH_FILES="$(ECO_GATE_NETLIST) $(ECO_CELLS)" ECO_TOP_FILES="$(ECO_GATE_TOP_NETLIST)" \
	  eco/bench.sh top $(ECO_SRC) $(ECO_GATE_TOP_WORK) $(ECO_GATE_TOP_CASES)

# The start-state check of the patched tree (its case is regenerated by the
# patches) on the patched RTL and a netlist.
eco-start-state:
	START_STATE_OUT=$(ECO_WORK)/start_state START_STATE_JOBS=1 \
	  $(ECO_SRC)/tests/start_state/run.sh $(abspath $(ECO_GATE_NETLIST))

eco-all: eco-bench-release eco-bench eco-bench-unpatched-rtl eco-mutants eco-synth eco-gate-bench

eco-clean:
	rm -rf $(ECO_WORK)

# ============================================================================
# PHYSICAL ECO at_limit
# ============================================================================

# Release 1.5's final partition database, the eco variant of this build, with
# the spare cells of eco/at_limit/connect.tcl moved onto the at_limit logic.
# The changed nets are routed on Metal2 and Metal3 with every other wire held
# (route.py), spliced into the full DEF (splice.py) and written into the
# database (final.py), as the flow variant at_limit with its GDS and views.
# The top's database stays release 1.5's, and only its GDS is merged again
# with the partition's. Each stage runs when the content of its inputs
# changes.
AT_LIMIT_RESULTS     := $(BRANCH_WORK)/results/ihp-sg13g2/pimc_branch/at_limit
AT_LIMIT_WORK        := $(BRANCH_WORK)/at_limit
AT_LIMIT_VIEWS       := $(BRANCH_WORK)/views_at_limit
AT_LIMIT_LAYERS      := Metal2 Metal3
TOP_AT_LIMIT_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/pimc/at_limit
TOP_AT_LIMIT_VIEWS   := $(TOP_WORK)/views_at_limit
SRAM_LEF             := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

AT_LIMIT_INPUTS := $(BRANCH_STAMPS)/eco $(sort $(wildcard eco/at_limit/*)) flow/scripts/extract.tcl \
  flow/pimc_branch/views.tcl $(BRANCH_SDC)
TOP_AT_LIMIT_INPUTS := $(TOP_STAMPS)/eco $(BRANCH_STAMPS)/at_limit flow/pimc/views.tcl $(TOP_SDC) \
  $(sort $(wildcard views/adc/*))

.PHONY: branch-at-limit branch-at-limit-run top-at-limit top-at-limit-run
branch-at-limit: branch-eco
	@$(call run_stage_text,$(BRANCH_STAMPS)/at_limit,$(AT_LIMIT_INPUTS), \
	  $(MAKE) --no-print-directory branch-at-limit-run,$(AT_LIMIT_LAYERS))

branch-at-limit-run:
	rm -rf $(AT_LIMIT_WORK) $(AT_LIMIT_RESULTS) && mkdir -p $(AT_LIMIT_WORK) $(AT_LIMIT_RESULTS)
	ECO_IN=$(BRANCH_ECO_RESULTS)/6_final.odb ECO_OUT_DB=$(AT_LIMIT_WORK)/connected.odb \
	  ECO_OUT_DEF=$(AT_LIMIT_WORK)/connected.def ECO_NETS=$(AT_LIMIT_WORK)/nets.txt \
	  ECO_BRANCHES=$(AT_LIMIT_WORK)/branches.txt ECO_CELLS=$(AT_LIMIT_WORK)/cells.txt \
	  openroad -exit -no_splash eco/at_limit/connect.tcl > $(AT_LIMIT_WORK)/connect.log 2>&1 \
	  || { tail -20 $(AT_LIMIT_WORK)/connect.log; exit 1; }
	openroad -python -exit -no_splash eco/at_limit/route.py $(AT_LIMIT_WORK)/connected.def \
	  $(AT_LIMIT_WORK)/nets.txt $(AT_LIMIT_WORK)/branches.txt $(AT_LIMIT_LAYERS) $(NUM_CORES) \
	  $(AT_LIMIT_WORK)/routed.def > $(AT_LIMIT_WORK)/route.log 2>&1 || { tail -20 $(AT_LIMIT_WORK)/route.log; exit 1; }
	grep '^route:' $(AT_LIMIT_WORK)/route.log | tail -2
	python3 eco/at_limit/splice.py $(AT_LIMIT_WORK)/connected.def $(AT_LIMIT_WORK)/routed.def \
	  $(AT_LIMIT_WORK)/nets.txt $(AT_LIMIT_WORK)/branches.txt $(AT_LIMIT_WORK)/spliced.def
	openroad -python -exit -no_splash eco/at_limit/final.py $(AT_LIMIT_WORK)/connected.odb \
	  $(AT_LIMIT_WORK)/connected.def $(AT_LIMIT_WORK)/spliced.def $(AT_LIMIT_WORK)/nets.txt \
	  $(AT_LIMIT_WORK)/branches.txt $(AT_LIMIT_RESULTS)/6_final.odb $(AT_LIMIT_RESULTS)/6_final.def \
	  $(AT_LIMIT_RESULTS)/6_final.v > $(AT_LIMIT_WORK)/final.log 2>&1 || { tail -20 $(AT_LIMIT_WORK)/final.log; exit 1; }
	grep '^final:' $(AT_LIMIT_WORK)/final.log
	mkdir -p $(BRANCH_WORK)/logs/ihp-sg13g2/pimc_branch/at_limit $(BRANCH_WORK)/reports/ihp-sg13g2/pimc_branch/at_limit
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(BRANCH_CONFIG) WORK_HOME=$(BRANCH_WORK) FLOW_VARIANT=at_limit \
	  NUM_CORES=$(NUM_CORES) do-gds
	$(call write_branch_views,$(AT_LIMIT_RESULTS)/6_final.odb,$(AT_LIMIT_VIEWS),final)

top-at-limit: top-eco branch-at-limit
	@$(call run_stage,$(TOP_STAMPS)/at_limit,$(TOP_AT_LIMIT_INPUTS), \
	  $(MAKE) --no-print-directory top-at-limit-run)

top-at-limit-run:
	rm -rf $(TOP_AT_LIMIT_RESULTS) && mkdir -p $(TOP_AT_LIMIT_RESULTS) \
	  $(TOP_WORK)/logs/ihp-sg13g2/pimc/at_limit $(TOP_WORK)/reports/ihp-sg13g2/pimc/at_limit
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.v $(TOP_AT_LIMIT_RESULTS)/
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=at_limit \
	  NUM_CORES=$(NUM_CORES) BRANCH_VIEWS=$(AT_LIMIT_VIEWS) BRANCH_GDS=$(AT_LIMIT_RESULTS)/6_final.gds do-gds
	$(call write_top_views,$(TOP_AT_LIMIT_RESULTS)/6_final.odb,$(TOP_AT_LIMIT_VIEWS),$(TOP_WORK)/spef_eco,$(AT_LIMIT_VIEWS),$(TOP_AT_LIMIT_RESULTS)/6_final.gds)

# ============================================================================
# FLOORPLAN CHECK at_limit
# ============================================================================

# The partition's floorplan check on the at_limit database, with the spare
# cells that connect.tcl lists as used. The select's AND is a mux2 whose A0
# is left on its tie as a constant 0, so that input is named here to keep
# the check from rejecting it.
AT_LIMIT_TIED_INPUTS := spare_r08c12_mux/A0

.PHONY: check-at-limit-branch-floorplan check-at-limit-floorplan-bad-inputs
check-at-limit-branch-floorplan:
	PLACED_DB=$(AT_LIMIT_RESULTS)/6_final.odb FLOORPLAN_DB=$(BRANCH_WORK)/floorplan.odb \
	  SPARE_USED=$(AT_LIMIT_WORK)/cells.txt SPARE_TIED_INPUTS="$(AT_LIMIT_TIED_INPUTS)" \
	  openroad -exit -no_splash scripts/check_floorplan_branch.tcl

check-at-limit-floorplan-bad-inputs:
	AT_LIMIT_PLACED_DB=$(AT_LIMIT_RESULTS)/6_final.odb AT_LIMIT_USED=$(AT_LIMIT_WORK)/cells.txt \
	  AT_LIMIT_TIED_INPUTS="$(AT_LIMIT_TIED_INPUTS)" BRANCH_FLOORPLAN_DB=$(BRANCH_WORK)/floorplan.odb \
	  FLOORPLAN_TEST_OUT=$(CURDIR)/build/floorplan_tests_at_limit tests/floorplan/run.sh at_limit

own-check-tests: check-at-limit-floorplan-bad-inputs
