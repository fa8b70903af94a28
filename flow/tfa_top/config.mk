export PLATFORM    = asap7
export DESIGN_NAME = tfa_top

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# PARTITION AND MEMORY VIEWS
PORT_VIEWS    ?= $(PROJECT_DIR)/build/tfa_port/abstract
TOP_SYNTH_DIR ?= $(PROJECT_DIR)/build/tfa_top/synth
PORT_LEF      ?= $(PORT_VIEWS)/tfa_port.lef
PORT_LIB_SLOW ?= $(PORT_VIEWS)/tfa_port_slow.lib
PORT_LIB_FAST ?= $(PORT_VIEWS)/tfa_port_fast.lib
SRAM_LEF       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(wildcard $(PORT_LIB_SLOW))

# SYNTHESIS
# The netlist is made by the synthesis rule of flow/tfa_top/top.mk and only read here.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/tfa_pkg.sv \
                       $(filter-out %/tfa_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/tfa_top.func.sdc
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC

# The flow repairs both corners, with the partition's and the macro's views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(PORT_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(PORT_LIB_FAST))

# The layout flow times the shift paths with the functional ones, so scan_en
# stays free in its SDC and the shift paths get hold repair.
export SCAN_EN_FREE = 1

# FLOORPLAN
# The core is sized for 60% utilization with the partitions and the bank
# macros counted as placed instances, since repair at placement adds about 2
# points on the way to the 62% target. It is 1.6 times as tall as wide unless
# four partitions and their gaps need more height. floorplan.py works the
# ratio out from the partition's abstract and the netlist's cell area.
# floorplan.tcl then cuts the core into the four port slices.
export CORE_UTILIZATION   = 60
export CORE_ASPECT_RATIO  = $(or $(shell python3 $(TOP_FLOW_DIR)/floorplan.py --aspect --utilization $(CORE_UTILIZATION) \
  --port-lef $(PORT_LEF) --sram-lef $(SRAM_LEF) --synthesis $(TOP_SYNTH_DIR) 2>/dev/null),1.6)
export CORE_MARGIN        = 2.16
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
# The partition's track grids, so that its pins are on track in both orientations
override export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export SCAN_SWAP_TCL      = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl

# Rows are cut across the whole width of the 10.8 um pin channels, so that no
# cell, repair buffers included, takes the tracks of the bank wires there.
# They are cut across the 6.48 um gaps between partitions and between a
# partition and the core's edge too, because no M6 or M7 strap reaches a cell
# there and the rails alone dropped 100 mV in the estimate. Rows in the gaps'
# middle (run R17) gave the bank control repeaters on its way to the eastern
# macros but crowded the gaps' mouths (23,145 tracks over).
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 3.24
# The gaps between two bank rows get rows back in their middle (gap_rows.tcl).
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/gap_rows.tcl

# PLACE
# The top's own flops form 8 chains, stitched by location after a first
# global placement, with their ends gated by scan_en as the partitions' chains
# are in the RTL.
export PLACE_DENSITY          = 0.65
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement draws the two distribution stages of the outer
# ports onto the way between the ring and the partition's pins.
export GPL_TIMING_DRIVEN      = 1
# Many units' paths miss by similar amounts (bank control, route lookup,
# tracker, admission), so nets of the worst 30% of the late endpoints get
# weights, not the default 10%.
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_nets_percentage 30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/ideal_clock_pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW_DIR)/ideal_clock_pins.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_detail_place.tcl
export SCAN_CHAINS            = 8
export SCAN_GATE              = scan_en

# CTS
# The partitions' views carry their own clock insertion, which the tree
# builder balances against. Port budgets follow the tree, so the SDC is read
# again once it is built and timing is repaired after that.
export TOP_SDC                = $(SDC_FILE)
export LAYER_PARASITICS_FILE  = $(PROJECT_DIR)/flow/tfa_port/wire_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
# The first tree (run R18) spread clk_core over 353 ps and reached 1,004 ps,
# as the builder spent skew on data paths. Skew is bounded now, and the trunk
# from the south edge to the northern partitions may take the largest
# buffers. Global routing after the tree overflowed where placement had not
# (R19, R20), so the tree's nets keep the default rule. The root multiplexer
# and the divider gates are placed and held by clock_root.tcl (run R22).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 60 -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10
export TNS_END_PERCENT        = 100

# ROUTE
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# FINAL
# The partition's GDS is merged into the top's. The bank macros have no
# layout in the kit and stay empty cells (the platform's GDS_ALLOW_EMPTY).
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS      = $(abspath $(PORT_VIEWS)/../final.gds)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
