# the tools that the flow calls, and their own options; levels name themselves
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# synthesis: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT and SYNTH_MACROS come from the level
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_VT ?= RVT LVT SLVT
SYNTH_RUN = env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_VT="$(SYNTH_VT)" $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# place and route; it takes OpenROAD's command line and scripts
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# settings of the router's own for the top's global route, sourced by its route setup
PNR_ROUTE_SETTINGS ?= $(TOOLS_DIR)/route_settings.tcl

# timing repair on the extracted wires after detailed routing, the levels' POST_DETAIL_ROUTE_TCL
PNR_ROUTED_REPAIR ?= $(TOOLS_DIR)/routed_repair.tcl

# the tree builder's own bound on clock skew, in ps; without it the builder trades skew for slack
PNR_CTS_ARGS ?= -max_skew 30

# simulation
SIM_EXE ?= poppy

# equivalence of a netlist with the RTL: EQUIV_* come from the level
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET ?= 900
EQUIV_RUN = env SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_BUDGET=$(EQUIV_BUDGET) \
  EQUIV_THREADS=$(SYNTH_THREADS) sh $(TOOLS_DIR)/equiv.sh
