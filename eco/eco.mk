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
