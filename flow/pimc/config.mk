export DESIGN_NAME = pimc
export PLATFORM    = ihp-sg13g2

PIMC_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PIMC_ROOT)/flow/pimc
BRANCH_VIEWS ?= $(PIMC_ROOT)/build/pimc_branch/views
BRANCH_GDS   ?= $(PIMC_ROOT)/build/pimc_branch/results/ihp-sg13g2/pimc_branch/base/6_final.gds
ADC_VIEWS    := $(PIMC_ROOT)/views/adc
# The tree step reads the partition's reference latency from its views.
export PIMC_BRANCH_VIEWS = $(BRANCH_VIEWS)

export NUM_CORES ?= 4

# SOURCES
# Packages first. The partition and the ADC enter as black boxes through
# their Liberty, so their RTL stays out: slang elaborates a black box's body
# too, and the SRAM inside the partition has no model here.
RTL_PACKAGES := $(wildcard $(PIMC_ROOT)/rtl/pimc_pkg.sv) \
                $(filter-out %/pimc_pkg.sv,$(sort $(wildcard $(PIMC_ROOT)/rtl/*_pkg.sv)))
RTL_BLACK_BOXES := $(wildcard $(PIMC_ROOT)/rtl/pimc_branch*.sv $(PIMC_ROOT)/rtl/pimc_sram_*.sv \
                              $(PIMC_ROOT)/rtl/quad_rx_adc.sv)
export VERILOG_FILES ?= $(RTL_PACKAGES) \
  $(filter-out $(RTL_PACKAGES) $(RTL_BLACK_BOXES),$(sort $(wildcard $(PIMC_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PIMC_ROOT)/constraints/pimc_flow.sdc

# ORFS unsets SDC_FILE before the tree step, which reads the SDC again.
export PIMC_FLOW_SDC = $(SDC_FILE)

# PARTITION AND ADC VIEWS
export ADDITIONAL_LEFS      = $(BRANCH_VIEWS)/pimc_branch.lef $(ADC_VIEWS)/quad_rx_adc.lef
export ADDITIONAL_LIBS      = $(BRANCH_VIEWS)/pimc_branch_typ.lib $(ADC_VIEWS)/quad_rx_adc_typ.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(BRANCH_VIEWS)/pimc_branch_slow.lib $(ADC_VIEWS)/quad_rx_adc_slow.lib
export ADDITIONAL_FAST_LIBS = $(BRANCH_VIEWS)/pimc_branch_fast.lib $(ADC_VIEWS)/quad_rx_adc_fast.lib
export ADDITIONAL_GDS       = $(BRANCH_GDS)

# CORNERS
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform bars the scan clock gate, which the ICG wrapper instantiates.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = pimc_branch quad_rx_adc
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Yosys's synth command maps the logic once to generic gates (abc -fast)
# before the flow maps it to the Liberty, and that pass turns adders into
# ripple carries. The basis generator's multiplier stages, whose final adds
# are the top's longest paths (u_basis.power to cube_q_low, -0.75 ns placed
# in run u1), keep their prefix form without it, as in the partition.
export SYNTH_ARGS = -noabc

# ABC maps for the slow corner: the period less setup uncertainty (0.22),
# late derate (0.36) and the scan mux (0.18).
export ABC_CLOCK_PERIOD_IN_PS = 6470

# FLOORPLAN
# The die is derived from the partition and ADC LEFs. These are the gaps.
export TOP_ADC_HALO     = 40
export TOP_CHANNEL      = 40
export TOP_EDGE         = 20
export TOP_CORE_MARGIN  = 7.56
export TOP_ROW_GAP      = 7.56
export TOP_ADC_STRIP    = 22.68

export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MAKE_TRACKS        = $(PIMC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL      = $(TOP_FLOW)/fastroute.tcl
export TAPCELL_TCL        = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/pdn_adc.tcl
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2

# PLACEMENT
export PLACE_DENSITY         = 0.55

# Spare clusters on a grid of at most 140 um steps over the column. The count
# is what the grid gives on this outline; global_place.tcl stops if it differs.
export TOP_SPARE_PITCH    = 140
export TOP_SPARE_CLUSTERS = 68
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
# Global placement can leave a cell over a partition, up to 230 um from the
# column's rows, which is beyond the legalizer's default reach of 500 sites.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 100}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too. The hook builds the
# ADC's own sub-tree and passes these on to the tree builder as flags.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(TOP_FLOW)/adc_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export SETUP_SLACK_MARGIN     = 0.05

# Hold buffers of the global-route step drove up to 349 fF against the limit of
# 300 fF after routing (run t6). Slew and capacitance are repaired once more
# after that step's hold repair, with a margin.
export CAP_MARGIN             = 20
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route_post.tcl
export HOLD_SLACK_MARGIN      = 0.08
export TNS_END_PERCENT        = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# FINAL
# The ADC has no GDS of its own, so its cell stays empty in the merge. The rest
# is the platform's list for the SRAMs' empty placeholder cells.
override export GDS_ALLOW_EMPTY = quad_rx_adc|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
