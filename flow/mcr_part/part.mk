PART_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PART_PROJECT := $(abspath $(PART_DIR)/../..)
ifndef TOOLS_DIR
include $(PART_PROJECT)/tools/tools.mk
endif
ifndef FLOW_DONT_USE
include $(PART_PROJECT)/flow/common/cells.mk
endif

PART_BUILD := $(PART_PROJECT)/build/mcr_part
PART_RESULTS := $(PART_BUILD)/results/asap7/mcr_part/base
PART_KIT := $(PART_PROJECT)/build/platform/asap7
PART_SDC := $(PART_PROJECT)/constraints/mcr_part.sdc
PART_RTL ?= $(filter-out $(wildcard $(PART_PROJECT)/rtl/mcr_top*.sv),$(wildcard $(PART_PROJECT)/rtl/*.sv))
PART_VT := RVT LVT SLVT
PART_MACROS := fakeram7_128x64
SIGNOFF ?= signoff
# cores for a whole sign-off run, and extra options such as --record
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

# the source list as a file, so that a changed list synthesizes again
PART_RTL_LIST := $(PART_BUILD)/rtl.list
$(shell mkdir -p $(PART_BUILD); echo '$(PART_RTL)' | cmp -s - $(PART_RTL_LIST) || echo '$(PART_RTL)' > $(PART_RTL_LIST))

# run times go to build/mcr_part/times.txt
PART_TIMED = $(PART_PROJECT)/scripts/timed.sh $(PART_BUILD)/times.txt

.PHONY: mcr_part-kit mcr_part-synth mcr_part-floorplan mcr_part-place mcr_part-equiv \
  mcr_part-early mcr_part-check mcr_part-ci mcr_part-picture

# the kit without the withdrawn shape
mcr_part-kit: $(PART_KIT)/memories.txt
$(PART_KIT)/memories.txt: $(PART_PROJECT)/scripts/kit_copy.sh
	sh $(PART_PROJECT)/scripts/kit_copy.sh $(FLOW_HOME)/platforms/asap7 $(PART_KIT)

# synthesis
mcr_part-synth: $(PART_BUILD)/synth.v
$(PART_BUILD)/synth.v: SYNTH_VT = $(PART_VT)
$(PART_BUILD)/synth.v: $(PART_RTL) $(PART_RTL_LIST) $(PART_SDC) $(TOOLS_DIR)/synth.tcl $(PART_KIT)/memories.txt
	mkdir -p $(PART_BUILD)
	SYNTH_TOP=mcr_part SYNTH_RTL="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) SYNTH_OUT=$(PART_BUILD) \
	  SYNTH_MACROS="$(PART_MACROS)" SYNTH_RESETS=core_rst_n PLATFORM_DIR=$(PART_KIT) \
	  $(PART_TIMED) synth $(SYNTH_RUN) > $(PART_BUILD)/synth.log 2>&1 || (tail -20 $(PART_BUILD)/synth.log; exit 1)
	sh $(PART_PROJECT)/scripts/check_withdrawn.sh $@
	cat $(PART_BUILD)/synth_count.txt

# the stock flow from the netlist on, which it must not synthesize again; it
# does not see the hooks as prerequisites, so each stage starts from its inputs.
# Its database of the netlist is removed with the floorplan, because -o keeps
# a new netlist from remaking it.
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PART_DIR)/config.mk WORK_HOME=$(PART_BUILD) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) PNR_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) \
  DONT_USE_CELLS='$(PLACE_DONT_USE)' \
  -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc
PART_STAGE = PLATFORM_DIR=$(PART_KIT) STAGE_VT="$(PART_VT)" STAGE_MACROS="$(PART_MACROS)"

$(PART_RESULTS)/1_2_yosys.v: $(PART_BUILD)/synth.v
	mkdir -p $(PART_RESULTS)
	cp $< $@
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc

# floorplan, macros, taps, power grid, scan flops
mcr_part-floorplan: $(PART_BUILD)/floorplan.def
PART_FLOORPLAN_HOOKS := $(addprefix $(PART_DIR)/,config.mk outline.tcl pins.tcl macros.tcl pdn.tcl) \
  $(PART_PROJECT)/flow/common/scan_swap.tcl $(PART_PROJECT)/flow/common/cells.mk
PART_PLACE_HOOKS := $(addprefix $(PART_PROJECT)/flow/common/,scan_stitch.tcl load_stage.tcl write_views.tcl check_stage.tcl)

$(PART_BUILD)/floorplan.def: $(PART_RESULTS)/1_2_yosys.v $(PART_FLOORPLAN_HOOKS)
	rm -f $(PART_RESULTS)/1_synth.* $(PART_RESULTS)/[2-6]_*
	$(PART_TIMED) floorplan $(PART_FLOW) floorplan
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/2_floorplan.odb STAGE_VIEW=$(PART_BUILD)/floorplan \
	  STAGE_LAYOUT_PORTS= $(PNR_RUN) $(PART_PROJECT)/flow/common/write_views.tcl > $(PART_BUILD)/floorplan_views.log 2>&1

# global placement, scan stitching, repair and detailed placement
mcr_part-place: $(PART_BUILD)/placed.def
$(PART_BUILD)/placed.def: $(PART_BUILD)/floorplan.def $(PART_PLACE_HOOKS)
	rm -f $(PART_RESULTS)/[3-6]_*
	$(PART_TIMED) place $(PART_FLOW) place
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/3_place.odb STAGE_VIEW=$(PART_BUILD)/placed \
	  STAGE_LAYOUT_PORTS='scan_out*' $(PNR_RUN) $(PART_PROJECT)/flow/common/write_views.tcl > $(PART_BUILD)/placed_views.log 2>&1
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/3_place.odb STAGE_SDC=$(PART_SDC) STAGE_MODES='func shift' \
	  STAGE_REPORT=$(PART_BUILD)/placed_timing.txt \
	  $(PART_TIMED) stage_check $(PNR_RUN) $(PART_PROJECT)/flow/common/check_stage.tcl > $(PART_BUILD)/stage_check.log 2>&1 \
	  || (grep 'stage check' $(PART_BUILD)/stage_check.log; rm -f $@; exit 1)
	sh $(PART_PROJECT)/scripts/check_withdrawn.sh $(PART_BUILD)/placed.def $(PART_BUILD)/placed.v
	head -6 $(PART_BUILD)/placed_timing.txt

# the placed netlist against the RTL, in functional mode
mcr_part-equiv: $(PART_BUILD)/placed.def
	EQUIV_TOP=mcr_part EQUIV_NETLIST=$(PART_BUILD)/placed_functional.v EQUIV_STAGES=$(PART_BUILD)/stages \
	  EQUIV_DIR=$(PART_BUILD)/equiv EQUIV_RTL="$(PART_RTL)" EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS='scan_en=0' \
	  EQUIV_REMOVE_PORTS=scan_out \
	  EQUIV_LIBS="$(foreach vt,$(PART_VT),$(wildcard $(PART_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) $(PART_KIT)/lib/NLDM/fakeram7_128x64.lib" \
	  $(PART_TIMED) equiv $(EQUIV_RUN)

# sign-off's constraint and tap checks on the placed DEF
mcr_part-early: $(PART_BUILD)/placed.def
	cd $(PART_PROJECT) && $(PART_TIMED) early $(SIGNOFF) run signoff/mcr_part.toml --early $(PART_BUILD)/placed.def

# the placed design against the floorplan and scan targets
mcr_part-check: $(PART_BUILD)/placed.def
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/3_place.odb FLOW_CONFIG=$(PART_DIR)/config.mk \
	  $(PART_TIMED) floorplan_check $(PNR_RUN) $(PART_PROJECT)/scripts/check_floorplan.tcl

# a picture of the placed partition
mcr_part-picture: $(PART_BUILD)/placed.png
$(PART_BUILD)/placed.png: $(PART_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PART_KIT) STAGE_DEF=$< STAGE_VT="$(PART_VT)" \
	  STAGE_MACROS="$(PART_MACROS)" STAGE_PICTURE=$@ \
	  openroad -exit -no_init $(PART_PROJECT)/flow/common/picture.tcl > $(PART_BUILD)/picture.log 2>&1

mcr_part-ci: mcr_part-place mcr_part-check mcr_part-equiv mcr_part-early

.PHONY: mcr_part-cts mcr_part-grt mcr_part-route mcr_part-final mcr_part-views mcr_part-timing \
  mcr_part-signoff mcr_part-final-picture

# stages from the clock tree on, each from the database that the one before it saved
PART_CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS)
PART_LATE_FLOW = $(PART_FLOW) CTS_ARGS='$(PART_CTS_ARGS)' DONT_USE_CELLS='$(HOLD_DONT_USE)'
PART_STAGE_REPORTS := $(PART_BUILD)/reports/asap7/mcr_part/base

# clock tree, then timing repair against the budgets that the tree moves
mcr_part-cts: $(PART_BUILD)/cts.def
$(PART_BUILD)/cts.def: $(PART_BUILD)/placed.def $(addprefix $(PART_DIR)/,cts_setup.tcl cts.tcl report.tcl part.mk) \
  $(PART_PROJECT)/flow/common/scan_order.tcl
	rm -f $(PART_RESULTS)/[4-6]_* $(PART_RESULTS)/route.guide
	$(PART_TIMED) cts $(PART_LATE_FLOW) do-cts
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/4_cts.odb STAGE_VIEW=$(PART_BUILD)/cts \
	  STAGE_LAYOUT_PORTS='scan_out*' $(PNR_RUN) $(PART_PROJECT)/flow/common/write_views.tcl > $(PART_BUILD)/cts_views.log 2>&1
	head -12 $(PART_STAGE_REPORTS)/4_cts_summary.txt

# global routing with repair; detailed routing starts only from a clean one
mcr_part-grt: $(PART_RESULTS)/5_1_grt.odb
$(PART_RESULTS)/5_1_grt.odb: $(PART_BUILD)/cts.def $(addprefix $(PART_DIR)/,global_route.tcl global_route_report.tcl)
	rm -f $(PART_RESULTS)/5_* $(PART_RESULTS)/6_* $(PART_RESULTS)/route.guide
	$(PART_TIMED) grt $(PART_LATE_FLOW) do-grt
	head -12 $(PART_STAGE_REPORTS)/5_1_grt_summary.txt
	grep -h '^Total' $(PART_BUILD)/logs/asap7/mcr_part/base/5_1_grt.log | tail -1
	grep -h '^Total' $(PART_BUILD)/logs/asap7/mcr_part/base/5_1_grt.log | tail -1 | awk '{ exit $$NF != 0 }' \
	  || (echo "global route overflows"; exit 1)

# detailed routing and filler cells
mcr_part-route: $(PART_BUILD)/route.def
$(PART_BUILD)/route.def: $(PART_RESULTS)/5_1_grt.odb $(PNR_ROUTED_REPAIR)
	rm -f $(PART_RESULTS)/5_[23]_* $(PART_RESULTS)/5_route.* $(PART_RESULTS)/6_*
	$(PART_TIMED) route $(PART_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PART_STAGE) STAGE_DB=$(PART_RESULTS)/5_route.odb STAGE_VIEW=$(PART_BUILD)/route \
	  STAGE_LAYOUT_PORTS='scan_out*' $(PNR_RUN) $(PART_PROJECT)/flow/common/write_views.tcl > $(PART_BUILD)/route_views.log 2>&1
	grep -h 'violations' $(PART_BUILD)/logs/asap7/mcr_part/base/5_2_route.log | tail -2

# final database, DEF, netlist, parasitics and GDS
mcr_part-final: $(PART_BUILD)/final.gds
$(PART_BUILD)/final.gds: $(PART_BUILD)/route.def
	rm -f $(PART_RESULTS)/6_*
	$(PART_TIMED) final $(PART_LATE_FLOW) do-finish
	$(PART_TIMED) gds $(PART_LATE_FLOW) do-gds
	cp $(PART_RESULTS)/6_final.odb $(PART_BUILD)/final.odb
	cp $(PART_RESULTS)/6_final.def $(PART_BUILD)/final.def
	cp $(PART_RESULTS)/6_final.v $(PART_BUILD)/final.v
	cp $(PART_RESULTS)/6_final.spef $(PART_BUILD)/final.spef
	cp $(PART_RESULTS)/6_final.gds $@
	sh $(PART_PROJECT)/scripts/check_withdrawn.sh $(PART_BUILD)/final.def $(PART_BUILD)/final.v

# timing of the final database at both corners with its extracted parasitics,
# one session for each mode
mcr_part-timing: $(PART_BUILD)/final_timing_func.txt $(PART_BUILD)/final_timing_shift.txt
$(PART_BUILD)/final_timing_%.txt: $(PART_BUILD)/final.gds $(PART_DIR)/final_timing.tcl $(PART_SDC)
	$(PART_STAGE) STAGE_DB=$(PART_BUILD)/final.odb STAGE_SPEF=$(PART_BUILD)/final.spef \
	  STAGE_SDC=$(PART_SDC) SIGNOFF_MODE=$* STAGE_REPORT=$@ \
	  $(PART_TIMED) timing_$* $(PNR_RUN) $(PART_DIR)/final_timing.tcl > $(PART_BUILD)/final_timing_$*.log 2>&1
	head -16 $@

# abstract and one timing view a corner, each corner in its own session so that
# every view keeps its own clock-to-output, from constraints without the driving
# cell, which the model would count into every arc
PART_VIEWS := $(PART_BUILD)/views
mcr_part-views: $(PART_VIEWS)/mcr_part.lef $(foreach corner,ss tt ff,$(PART_VIEWS)/mcr_part_$(corner).lib)
$(PART_VIEWS)/mcr_part_views.sdc: $(PART_SDC)
	mkdir -p $(PART_VIEWS)
	grep -v set_driving_cell $< > $@
$(PART_VIEWS)/mcr_part_%.lib: $(PART_BUILD)/final.gds $(PART_VIEWS)/mcr_part_views.sdc $(PART_DIR)/views.tcl
	$(PART_STAGE) STAGE_DB=$(PART_BUILD)/final.odb STAGE_SPEF=$(PART_BUILD)/final.spef \
	  STAGE_SDC=$(PART_VIEWS)/mcr_part_views.sdc STAGE_CORNER=$* STAGE_OUT=$(PART_VIEWS) \
	  $(PART_TIMED) views_$* $(PNR_RUN) $(PART_DIR)/views.tcl > $(PART_VIEWS)/views_$*.log 2>&1
$(PART_VIEWS)/mcr_part.lef: $(PART_VIEWS)/mcr_part_ss.lib

# a picture of the routed partition
mcr_part-final-picture: $(PART_BUILD)/final.png
$(PART_BUILD)/final.png: $(PART_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PART_KIT) STAGE_DEF=$(PART_BUILD)/final.def STAGE_VT="$(PART_VT)" \
	  STAGE_MACROS="$(PART_MACROS)" STAGE_PICTURE=$@ \
	  openroad -exit -no_init $(PART_PROJECT)/flow/common/picture.tcl > $(PART_BUILD)/final_picture.log 2>&1

# sign-off on the final database
mcr_part-signoff: $(PART_BUILD)/final.gds
	cd $(PART_PROJECT) && $(PART_TIMED) signoff $(SIGNOFF) run signoff/mcr_part.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
