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
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_DIR)/grid.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/repair.tcl
