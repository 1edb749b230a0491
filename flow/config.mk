export FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM           = asap7
export DESIGN_NAME        = crimper_bpp
export DESIGN_NICKNAME    = crimper_bpp
export LANES             ?= 3

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LIBRARIES AND CORNERS
# The first Vt gives the flops, tie cells and clock buffers.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS             = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export ADDER_MAP_FILE        :=
export CLOCK_GATE_CELL        = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS    = 8
export SCAN_ENABLE_PORT       = scan_en
# The largest array is a lane's 1024 x 9 sine table, a ROM that becomes logic.
export SYNTH_MEMORY_MAX_BITS  = 9216

# FLOORPLAN
# The outline was derived by outline.tcl from the three-lane synthesized area
# (11,668 um2 of cells at scan size plus 3,160 um2 of memories, at 54%), with
# the die at 1.2:1, and is fixed here since RTL freeze.
export CORE_AREA              = 2.160 2.160 184.788 153.630
export DIE_AREA               = 0.000 0.000 186.948 155.790
export FLOORPLAN_UTILIZATION  = 54
export FLOORPLAN_ASPECT       = 1.2
# The margin is 8 rows and 45 M4 tracks, so the M4 pins of memories flush with
# the core's south edge land on tracks.
export FLOORPLAN_MARGIN       = 2.16
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macro_place.tcl
export MEMORY_CHANNEL         = 10.0
export MEMORY_CHANNEL_DENSITY = 40
export MEMORY_ROW_SPAN        = 0
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/dpl_pre.tcl
export SCAN_CHAINS            = 16
export SCAN_FABRIC_CHAINS     = 1
export SCAN_FABRIC_CLOCK      = fab_clk

# CLOCK TREE
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
# CTS_ARGS replaces the flow's own arguments. Only the two root nets are
# given, so that the tree builder leaves the leaf nets of the cloned clock
# gates alone (cts_pre.tcl).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -clk_nets {core_clk fab_clk}
# The clock cells are SLVT, to shorten the insertion delay. They are about 1,200
# cells (1,184 in run release-f), well inside the SLVT share.
export CTS_PORT_CELL          = BUFx16f_ASAP7_75t_SL
export CTS_GATE_CELL          = ICGx8DC_ASAP7_75t_SL
export CTS_GATE_FANOUT        = 24
export CTS_GROUP_SPAN         = 20
export CTS_ENABLE_CELL        = BUFx6f_ASAP7_75t_L
export CTS_ENABLE_FANOUT      = 8
export CTS_ENABLE_SPAN        = 40
export CTS_LEAF_CELL          = BUFx12f_ASAP7_75t_SL
export CTS_TRIM_CELL          = BUFx4f_ASAP7_75t_SL
export CTS_TRIM_STEP          = 20
# Gate clock pins are sinks, and each arrives a gate delay ahead of its own
# registers, so the window is well inside the 70 ps skew that the tree aims at.
export CTS_TRIM_WINDOW        = 55
export SCAN_ENABLE_FANOUT     = 24
export SCAN_ENABLE_SPAN       = 20
# Hold is repaired to what the placement estimate loses by routing at FF, the
# 99th percentile of that loss over the endpoints behind hold buffers in
# release 1.0 (run record hold-margin, scripts/hold_margin.py). The
# constraints carry the hold uncertainty.
export HOLD_SLACK_MARGIN      = 7.04
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_pre.tcl
# The nets' terminal order is fixed ahead of the router (net_order.tcl).
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/drt_pre.tcl

# FINAL
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_pre.tcl

# ECO
# Hold that misses after routing is repaired on the routed database
# (flow/eco_fix.tcl) to this margin, which covers the new buffers' nets, whose
# parasitics the repair does not see until they are routed.
export ECO_HOLD_MARGIN        = 2
