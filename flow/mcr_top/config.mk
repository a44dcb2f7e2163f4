export DESIGN_NAME = mcr_top
export DESIGN_NICKNAME = mcr_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_PROJECT ?= $(abspath $(TOP_DIR)/../..)
TOP_VIEWS ?= $(TOP_PROJECT)/build/mcr_top/views

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_PROJECT)/build/mcr_top/synth.v
export SDC_FILE = $(TOP_PROJECT)/constraints/mcr_top.sdc
export TOP_SDC = $(TOP_PROJECT)/constraints/mcr_top.sdc

# libraries and partition views
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/mcr_part_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/mcr_part_ff.lib
export ADDITIONAL_LEFS = $(TOP_VIEWS)/mcr_part.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/mcr_part_ss.lib

# floorplan
export DIE_AREA = 0 0 626 312.12
export CORE_AREA = 2.16 2.16 623.84 309.96
export TOP_CHANNEL = 10
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/partitions.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/swap.tcl
export MACRO_ROWS_HALO_X = 0.54
# rows stop 3.24 um short of the partitions' pin edges, where every partition port turns from M5 onto M4
export MACRO_ROWS_HALO_Y = 3.24
export PDN_TCL = $(TOP_DIR)/grid.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/repair.tcl

# clock tree, balanced to the partitions' clock latency from their views, with timing repair after the
# constraints are read again with the tree in place
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(TOP_DIR)/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/tree_repair.tcl
export SKIP_PIN_SWAP = 1

# repair margins in ps: each stage's is the sign-off target plus the 95th percentile of how much that stage's
# wire model reads slack above sign-off's extraction on the same endpoints (the 99th for hold at the routed
# stage, the last), rounded up. The targets are +10 ps hold at FF and +45 ps setup at SS. Gaps measured on run 022's layout (run 025),
# hold and setup:
#   placement estimate (tree repair)    +3.6  +16.6
#   global route estimate               +3.7  +10.6
#   extraction (routed repair)          +5.4   +4.5
export SETUP_SLACK_MARGIN = 62
export HOLD_SLACK_MARGIN = 14
export GRT_SETUP_MARGIN = 56
export GRT_HOLD_MARGIN = 14

# routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_final.tcl
# hold and setup repair on the extracted wires once detailed routing is done
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTED_REPAIR)
export ROUTED_REPAIR_SDC = $(TOP_SDC)
export ROUTED_REPAIR_HOLD_MARGIN ?= 16
export ROUTED_REPAIR_SETUP_MARGIN ?= 50

# final: the partitions' own layout is merged into the stream, and the kit's memories have none
export TOP_PART_GDS ?= $(TOP_PROJECT)/build/mcr_top/partition/final.gds
export ADDITIONAL_GDS = $(TOP_PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_setup.tcl
