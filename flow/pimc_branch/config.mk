export DESIGN_NAME = pimc_branch
export PLATFORM    = ihp-sg13g2

PIMC_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BRANCH_FLOW := $(PIMC_ROOT)/flow/pimc_branch
FLOW_SCRIPTS := $(PIMC_ROOT)/flow/scripts
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        := RM_IHPSG13_1P_256x32_c2_bm_bist

export NUM_CORES ?= 8

# SOURCES
# Packages first. Slang elaborates only the hierarchy below DESIGN_NAME.
RTL_PACKAGES := $(wildcard $(PIMC_ROOT)/rtl/pimc_pkg.sv) \
                $(filter-out %/pimc_pkg.sv,$(sort $(wildcard $(PIMC_ROOT)/rtl/*_pkg.sv)))
export VERILOG_FILES = $(RTL_PACKAGES) \
                       $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PIMC_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PIMC_ROOT)/constraints/pimc_branch_flow.sdc

# The tree step reads the SDC again, and ORFS unsets SDC_FILE by then.
export PIMC_FLOW_SDC = $(SDC_FILE)

# SRAM VIEWS
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# CORNERS
export CORNERS  = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform bars the scan clock gate. The explicit ICG instances need it,
# so the list is fixed here, where later appends cannot undo it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Modules above 3,500 NAND2 equivalents (the filter array, the Farrow
# generator, the scalar block and the delay loop filter) are kept, and the
# rest, mainly the multipliers, is flattened into them.
#
# Yosys's synth command maps the logic once to generic gates (abc -fast)
# before the flow maps it to the Liberty. That first pass turns adders into
# ripple carries of NAND gates, which the Liberty mapping keeps: the filter
# array's final product adds ended at -0.43 ns after global routing (run a10)
# and the Farrow lanes' adders at -0.93 ns at placement (run b5). -noabc
# skips that pass so that the adders keep their prefix form.
#
# The flow adds the Kogge-Stone carry map unless SYNTH_OPERATIONS_ARGS is
# set. Setting it keeps yosys's own Brent-Kung map, which needs about half
# the prefix cells. On 1e1be0b, with the modules kept and -noabc, the
# Brent-Kung map gives 58,983 logic cells and the Kogge-Stone map 64,391
# (runs s1 and a5).
export SYNTH_MINIMUM_KEEP_SIZE = 3500
export SYNTH_ARGS =
export SYNTH_OPERATIONS_ARGS = -noabc

# ABC maps against the slow corner with the period less uncertainty (0.22),
# late derate (0.36) and the scan mux (0.18).
export ABC_CLOCK_PERIOD_IN_PS = 6470

# FLOORPLAN
# Standard-cell area at the end of the floorplan step (ABC buffers removed,
# scan flops swapped in, ties added), measured on the synthesized partition
# and rounded up. outline.tcl derives the die from it, so the outline only
# moves when this number is changed on purpose (scripts/check_floorplan_branch.tcl
# allows 53% +- 3). Sized from the logic area of run s1's synthesis, 767,662
# um2, scaled by what the floorplan of run a9 added to its synthesis (853,702
# um2 from 742,816 um2).
export BRANCH_CELL_AREA  = 885000
export BRANCH_UTIL       = 0.53
export BRANCH_ASPECT     = 1.5
export BRANCH_CORE_SPACE = 7.56
export BRANCH_SRAM_HALO  = 16
export BRANCH_SRAM_GAP   = 20
export BRANCH_SRAM_WEST  = 880
export BRANCH_PIN_SPAN   = 300

# Spare clusters on a grid of at most 140 um steps, which puts every cell
# within 140 um (Manhattan) of a cluster before legalization. The count is
# what the grid gives on this outline; global_place.tcl stops if it differs.
export BRANCH_SPARE_PITCH     = 140
export BRANCH_SPARE_CLUSTERS  = 64
export BRANCH_SPARE_PIN_BAND  = 20

export PRE_FLOORPLAN_TCL  = $(BRANCH_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(BRANCH_FLOW)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl
export TAPCELL_TCL        = $(BRANCH_FLOW)/tapcell.tcl
export PDN_TCL            = $(BRANCH_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(BRANCH_FLOW)/global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl
# The placement step erases the flow's SETUP_SLACK_MARGIN, so the hook has
# its own.
export PIMC_PLACE_SETUP_MARGIN = 0.05
export SCAN_CHAINS           = 4

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BRANCH_FLOW)/cts_post.tcl
export SETUP_SLACK_MARGIN     = 0.05

# Routing adds up to 28% to the estimated load of the SRAMs' data outputs
# (run b3: A_DOUT[8] 81.7 fF against the macro's limit of 64 fF, and A_ADDR[6]
# a slew of 0.626 ns against 0.595 ns), so slew and capacitance are repaired
# with margins.
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 10

# A 30 ps hold margin is used up by the difference to sign-off's extraction.
export HOLD_SLACK_MARGIN      = 0.08
# Repair after global routing works on the worst 5% of endpoints, since a
# full pass takes hours there. The tree step repairs every endpoint.
export TNS_END_PERCENT        = 5

# ROUTING
export MIN_ROUTING_LAYER            = Metal2
export MAX_ROUTING_LAYER            = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells placed as fill after routing break the Metal1 spacing rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
