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

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan: outline, pins, scan flops
export PART_UTILIZATION = 0.52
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
export SKIP_REPORT_METRICS = 1
