export DESIGN_NAME = tfa_port
export DESIGN_NICKNAME = tfa_port
export PLATFORM = asap7

PORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_FLOW = $(PORT_ROOT)/flow/tfa_port

# SYNTHESIS
# The netlist is made by the synthesis rule of the make include and only read here.
export VERILOG_FILES = $(sort $(wildcard $(PORT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PORT_ROOT)/rtl/port/*.sv))
export SDC_FILE = $(PORT_ROOT)/constraints/tfa_port.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The flow repairs both corners. The bank macro's view is read too, since its
# Liberty sets the hold that the bank outputs are constrained for.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The typical corner is only loaded for its timing view (CORNERS = typical).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The layout flow times the shift paths with the functional ones, so scan_en
# stays free in its SDC and the shift paths get hold repair.
export SCAN_EN_FREE = 1
export PORT_SDC = $(SDC_FILE)

# FLOORPLAN
# The outline is worked out in floorplan.tcl: 64% utilization of the placed
# cells, 0.935 high for each unit of width (143 by 153 um in the plan).
# PORT_CORE_SIZE freezes it once the top is built around it. Placement added
# 7.9% to the area of the scan netlist in P5 (21,403 to 23,087 um2, with hold
# buffers still to come), so the core is sized for that.
export CORE_UTILIZATION = 64
export PORT_PLACE_GROWTH = 1.079
export CORE_ASPECT_RATIO = 0.935
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PORT_FLOW)/floorplan.tcl
# M6 tracks share the phase of M4, so that pins stay on track when the top
# places the partition mirrored. The platform sets MAKE_TRACKS after this
# file is read, hence the override.
override export MAKE_TRACKS = $(PORT_ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(PORT_ROOT)/flow/scan_swap.tcl
export TIE_SEPARATION = 10
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export LAYER_PARASITICS_FILE = $(PORT_FLOW)/wire_rc.tcl

# Power grid, then the pins, which keep clear of its straps.
export PDN_TCL = $(PORT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PORT_FLOW)/pins.tcl

# PLACE
export PLACE_DENSITY = 0.70
# Slew repair keeps 10% in hand. The long scan input wires to the chains'
# first flops passed on global route wires and came out 7% over the pin limit
# once extracted (P5, scan_in[12]).
export SLEW_MARGIN = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORT_ROOT)/flow/scan_stitch.tcl
# Setup is repaired on the placement (post_detail_place.tcl) with 20 ps in
# hand, as after the tree (SETUP_SLACK_MARGIN, which the placement stage does
# not keep, so the script names the figure).
export POST_DETAIL_PLACE_TCL = $(PORT_FLOW)/post_detail_place.tcl
export SCAN_CHAINS = 16

# CTS
# Port budgets follow the tree, so the SDC is read again once it is built and
# timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PORT_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# In P5 the extracted setup slack of the row words (u_tail.g_row) and of a
# scan input came out 15 to 18 ps below the last repair's estimate on global
# route wires, so repair keeps 20 ps in hand.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# ROUTE
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_INCREMENTAL_REPAIR = 0

# FINAL
export SKIP_REPORT_METRICS = 1
# Leaf buffers of the clock tree that clock registers more than this (ps)
# after the earliest clk_core register get a faster flavour before the final
# report, 8 ps inside the 60 ps spread allowed in a partition.
export PRE_FINAL_REPORT_TCL = $(PORT_FLOW)/clock_spread.tcl
export PORT_CLOCK_SPREAD = 52
# Divided-clock registers that come more than this (ps) after the core
# registers' mean get a faster tree, so paths between the clocks keep their
# ends within 60 ps.
export PORT_CLOCK_LAG = 12
