part_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
project := $(abspath $(part_dir)/../..)

export DESIGN_NAME = mcr_part
export DESIGN_NICKNAME = mcr_part
export PLATFORM = asap7

# the kit without the withdrawn memory shape, slow corner
export PLATFORM_DIR = $(project)/build/platform/asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# netlist from synthesis and its constraints
export SYNTH_NETLIST_FILES = $(project)/build/mcr_part/synth.v
export SDC_FILE = $(project)/constraints/mcr_part.sdc
export PART_SDC = $(project)/constraints/mcr_part.sdc
export PART_HOOKS = $(part_dir)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan: outline, pins, scan flops
export PART_UTILIZATION = 0.52
# core width frozen at RTL freeze (52% of the frozen netlist's cells and
# macros); the floorplan check flags a netlist that no longer fits it
export PART_CORE_WIDTH = 118.368
# the walk records added after the freeze fill the frozen core to 54.8% at the
# floorplan, and the floorplan check holds the netlist to that figure
export PART_FLOORPLAN_UTILIZATION = 0.548
export PRE_FLOORPLAN_TCL = $(part_dir)/outline.tcl
export FOOTPRINT_TCL = $(part_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(project)/flow/common/scan_swap.tcl

# macros, with rows kept 2 um off them and room for hold buffers 6 um deep
# in front of their pins
export MACRO_PLACEMENT_TCL = $(part_dir)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PART_PIN_ROOM = 6
export PART_MACRO_GAP = 0.096

# power grid
export PDN_TCL = $(part_dir)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(project)/flow/common/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R A Y
export SKIP_REPORT_METRICS = 1

# corners: repair at both, with the macro's typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# repair margins in ps: each stage's is the sign-off target plus the 95th
# percentile of how much that stage's wire model reads slack above sign-off's
# extraction on the same endpoints (the 99th for hold at the routed stage, the
# last), rounded up. Flat timing at the top reads the partition's own paths
# 4 to 6 ps worse in hold and about 12 ps worse in setup than the partition
# alone, so the targets are +12 ps hold at FF and +52 ps setup at SS, for +5
# and +40 ps in flat timing. Gaps measured on run 022's layout (run 025), hold
# and setup:
#   placement estimate (tree repair)    +6.9  -7.1
#   global route estimate               +3.6  -1.5
#   extraction (routed repair)          +2.1  +0.7
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 19
export GRT_SETUP_MARGIN = 51
export GRT_HOLD_MARGIN = 16

# clock tree, with timing repaired afterwards against the port budgets that
# the tree moves
export PRE_CTS_TCL = $(part_dir)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(part_dir)/cts.tcl
export PART_CLOCK_LAYER = M5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(part_dir)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(part_dir)/global_route_report.tcl
export PART_LAYER_ADJUSTMENT = 0.25
export DETAILED_ROUTE_END_ITERATION = 64
# hold and setup repair on the extracted wires once detailed routing is done
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTED_REPAIR)
export ROUTED_REPAIR_SDC = $(PART_SDC)
export ROUTED_REPAIR_HOLD_MARGIN ?= 15
export ROUTED_REPAIR_SETUP_MARGIN ?= 53

# the macro ships no layout of its own, so the GDS merge takes it empty
export GDS_ALLOW_EMPTY = fakeram.*
