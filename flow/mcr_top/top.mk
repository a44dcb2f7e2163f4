TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_PROJECT := $(abspath $(TOP_DIR)/../..)
ifndef TOOLS_DIR
include $(TOP_PROJECT)/tools/tools.mk
endif
ifndef FLOW_DONT_USE
include $(TOP_PROJECT)/flow/common/cells.mk
endif
SIGNOFF ?= signoff
# cores for a whole sign-off run, and extra options such as --record
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

TOP_BUILD := $(TOP_PROJECT)/build/mcr_top
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mcr_top/base
TOP_REPORTS := $(TOP_BUILD)/orfs/reports/asap7/mcr_top/base
TOP_LOGS := $(TOP_BUILD)/orfs/logs/asap7/mcr_top/base
TOP_KIT := $(TOP_BUILD)/platform
TOP_SDC := $(TOP_PROJECT)/constraints/mcr_top.sdc
TOP_RTL ?= $(filter-out $(wildcard $(TOP_PROJECT)/rtl/mcr_part*.sv) $(TOP_PROJECT)/rtl/mcr_sram_128x64.sv,$(wildcard $(TOP_PROJECT)/rtl/*.sv))
TOP_VT := RVT LVT
TOP_THREADS ?= 4

# the routed partition's hand-off (views, netlist, parasitics and stream) is copied here whenever it changes, so
# that no rule of the top reaches into the partition's own build and starts it again
TOP_PART_BUILD := $(TOP_PROJECT)/build/mcr_part
TOP_HANDOFF := $(TOP_BUILD)/partition
TOP_HANDOFF_FILES := views/mcr_part.lef views/mcr_part_ss.lib views/mcr_part_tt.lib views/mcr_part_ff.lib \
  views/mcr_part_ss.latency views/mcr_part_ff.latency final.gds final.v final.spef
$(shell mkdir -p $(TOP_HANDOFF); for file in $(TOP_HANDOFF_FILES); do \
  test -f $(TOP_PART_BUILD)/$$file || continue; \
  cmp -s $(TOP_PART_BUILD)/$$file $(TOP_HANDOFF)/$$(basename $$file) || cp $(TOP_PART_BUILD)/$$file $(TOP_HANDOFF)/; done)

# views of the partition: those of its routed database once they are there, else those made here from its
# placed database, which serve continuous integration
TOP_EARLY_VIEWS := $(TOP_BUILD)/views
TOP_VIEWS ?= $(if $(wildcard $(TOP_HANDOFF)/mcr_part_ff.lib),$(TOP_HANDOFF),$(TOP_EARLY_VIEWS))
TOP_PART_PLACED ?= $(TOP_PART_BUILD)/results/asap7/mcr_part/base/3_place.odb
TOP_PART_GDS := $(TOP_HANDOFF)/final.gds

# the views in use, kept in a file, so that a change of views builds the kit and synthesis again
TOP_VIEWS_LIST := $(TOP_BUILD)/views.list
$(shell mkdir -p $(TOP_BUILD); echo '$(TOP_VIEWS)' | cmp -s - $(TOP_VIEWS_LIST) || echo '$(TOP_VIEWS)' > $(TOP_VIEWS_LIST))

TOP_TIMED = $(TOP_PROJECT)/scripts/timed.sh $(TOP_BUILD)/times.txt
$(TOP_BUILD)/%: PNR_THREADS = $(TOP_THREADS)
TOP_PNR = $(PNR_RUN)

# the stock flow from the netlist on, which it must not synthesize again; -o keeps
# a new netlist from remaking the flow's own database of it, so the floorplan
# removes that
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base \
  PLATFORM_DIR=$(TOP_KIT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
  PNR_ROUTE_SETTINGS=$(PNR_ROUTE_SETTINGS) PNR_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) TOP_PROJECT=$(TOP_PROJECT) TOP_VIEWS=$(TOP_VIEWS) TOP_PART_GDS=$(TOP_PART_GDS) SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='$(PLACE_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LATE_FLOW = $(TOP_FLOW) DONT_USE_CELLS='$(HOLD_DONT_USE)'
TOP_STAGE = PLATFORM_DIR=$(TOP_KIT) STAGE_VT="$(TOP_VT)" STAGE_MACROS=mcr_part

.PHONY: mcr_top-synth mcr_top-floorplan mcr_top-place mcr_top-views mcr_top-early mcr_top-cts mcr_top-route \
  mcr_top-final mcr_top-signoff mcr_top-flat mcr_top-flat-verdict

# the kit without the withdrawn shape, with the partition's slow views beside the cells
$(TOP_KIT)/memories.txt: $(TOP_VIEWS)/mcr_part.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/mcr_part_$(corner).lib) $(TOP_VIEWS_LIST) \
  $(TOP_PROJECT)/scripts/kit_copy.sh
	sh $(TOP_PROJECT)/scripts/kit_copy.sh $(FLOW_HOME)/platforms/asap7 $(TOP_KIT)
	ln -sf $(TOP_VIEWS)/mcr_part_ss.lib $(TOP_KIT)/lib/NLDM/mcr_part.lib
	ln -sf $(TOP_VIEWS)/mcr_part.lef $(TOP_KIT)/lef/mcr_part.lef

# synthesis, with the partitions as cells of their timing views
mcr_top-synth: $(TOP_BUILD)/synth.v
$(TOP_BUILD)/synth.v: SYNTH_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/synth.v: SYNTH_VT = $(TOP_VT)
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOP_KIT)/memories.txt
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=mcr_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_BUILD)/synth \
	  SYNTH_MACROS=mcr_part SYNTH_RESETS="core_rst_n hresetn" PLATFORM_DIR=$(TOP_KIT) \
	  $(TOP_TIMED) top_synth $(SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	cp $(TOP_BUILD)/synth/synth.v $@
	sh $(TOP_PROJECT)/scripts/check_withdrawn.sh $@
	cat $(TOP_BUILD)/synth/synth_count.txt

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# floorplan: partitions, pins, taps, power grid and scan flops
mcr_top-floorplan: $(TOP_BUILD)/floorplan.def
TOP_PLACE_HOOKS := $(addprefix $(TOP_DIR)/,config.mk geometry.tcl partitions.tcl pins.tcl swap.tcl grid.tcl \
  scan_stitch.tcl repair.tcl port_buffers.tcl report.tcl) $(wildcard $(TOP_PROJECT)/flow/common/*.tcl) \
  $(TOP_PROJECT)/flow/common/cells.mk
$(TOP_BUILD)/floorplan.def: $(TOP_RESULTS)/1_2_yosys.v $(TOP_PLACE_HOOKS)
	rm -f $(TOP_RESULTS)/1_synth.*
	$(TOP_FLOW) clean_floorplan
	$(TOP_TIMED) top_floorplan $(TOP_FLOW) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb
	$(TOP_STAGE) STAGE_DB=$(TOP_RESULTS)/2_floorplan.odb STAGE_VIEW=$(TOP_BUILD)/floorplan STAGE_LAYOUT_PORTS= \
	  $(TOP_PNR) $(TOP_PROJECT)/flow/common/write_views.tcl > $(TOP_BUILD)/floorplan_views.log 2>&1
	$(TOP_STAGE) STAGE_DB=$(TOP_RESULTS)/2_floorplan.odb STAGE_SDC=$(TOP_SDC) STAGE_REPORT=$(TOP_BUILD)/floorplan \
	  STAGE_TIMING=0 $(TOP_PNR) $(TOP_DIR)/report.tcl > $(TOP_BUILD)/floorplan_report.log 2>&1
	cat $(TOP_BUILD)/floorplan.txt

# global placement, chains stitched by location, repair and detailed placement
mcr_top-place: $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.png
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/floorplan.def
	$(TOP_FLOW) clean_place
	$(TOP_TIMED) top_place $(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	$(TOP_STAGE) STAGE_DB=$(TOP_RESULTS)/3_place.odb STAGE_VIEW=$(TOP_BUILD)/placed STAGE_LAYOUT_PORTS='scan_out*' \
	  $(TOP_PNR) $(TOP_PROJECT)/flow/common/write_views.tcl > $(TOP_BUILD)/placed_views.log 2>&1
	$(TOP_STAGE) STAGE_DB=$(TOP_RESULTS)/3_place.odb STAGE_SDC=$(TOP_SDC) STAGE_MODES='func shift' \
	  STAGE_REPORT=$(TOP_BUILD)/placed_check.txt \
	  $(TOP_TIMED) top_stage_check $(TOP_PNR) $(TOP_PROJECT)/flow/common/check_stage.tcl > $(TOP_BUILD)/stage_check.log 2>&1 \
	  || (grep 'stage check' $(TOP_BUILD)/stage_check.log; rm -f $@; exit 1)
	$(TOP_STAGE) STAGE_DB=$(TOP_RESULTS)/3_place.odb STAGE_SDC=$(TOP_SDC) STAGE_REPORT=$(TOP_BUILD)/placed \
	  STAGE_TIMING=1 $(TOP_PNR) $(TOP_DIR)/report.tcl > $(TOP_BUILD)/placed_report.log 2>&1
	sh $(TOP_PROJECT)/scripts/check_withdrawn.sh $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v
	cat $(TOP_BUILD)/placed.txt

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_KIT) TOP_DEF=$< TOP_VT="$(TOP_VT)" TOP_PICTURE=$@ \
	  openroad -exit -no_init $(TOP_DIR)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# abstract and timing views of the placed partition, one session for each corner
mcr_top-views: $(TOP_EARLY_VIEWS)/mcr_part.lef $(foreach corner,ss tt ff,$(TOP_EARLY_VIEWS)/mcr_part_$(corner).lib)
$(TOP_BUILD)/views/mcr_part_%.lib: $(TOP_PART_PLACED) $(TOP_PROJECT)/constraints/mcr_part.sdc
	mkdir -p $(TOP_BUILD)/views
	grep -v set_driving_cell $(TOP_PROJECT)/constraints/mcr_part.sdc > $(TOP_BUILD)/views/mcr_part_views.sdc
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PART_DB=$(TOP_PART_PLACED) PART_SDC=$(TOP_BUILD)/views/mcr_part_views.sdc \
	  PART_CORNER=$* PART_OUT=$(TOP_BUILD)/views \
	  $(TOP_TIMED) top_views_$* $(TOP_PNR) $(TOP_DIR)/views.tcl > $(TOP_BUILD)/views/views_$*.log 2>&1
$(TOP_BUILD)/views/mcr_part.lef: $(TOP_BUILD)/views/mcr_part_ss.lib

# sign-off's constraint and tap checks, on the placed DEF once there is one
mcr_top-early:
	cd $(TOP_PROJECT) && $(TOP_TIMED) top_early $(SIGNOFF) run signoff/mcr_top.toml -D partition=$(TOP_VIEWS) --early \
	  $(if $(wildcard $(TOP_BUILD)/placed.def),$(TOP_BUILD)/placed.def,$(TOP_BUILD)/synth.v)

# clock tree, then repair with the constraints read again on the built tree
mcr_top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.def $(TOP_DIR)/tree.tcl $(TOP_DIR)/tree_repair.tcl \
  $(TOP_DIR)/partition_taps.tcl $(TOP_PROJECT)/flow/common/scan_order.tcl $(TOP_HANDOFF)/mcr_part_ss.latency
	$(TOP_LATE_FLOW) clean_cts
	$(TOP_TIMED) top_cts $(TOP_LATE_FLOW) cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	grep -A8 '^worst slack\|^tns\|^Clock core_clk\|^Clock hclk' $(TOP_LOGS)/4_1_cts.log | tail -30

# global routing, judged by its last congestion pass before the detailed router starts, then detailed routing
# and filler cells. The layer adjustments keep a reserve of tracks for pin access, and the spine's lower band
# runs a track into that reserve on a gcell edge or two whatever the placement. Such edges, with physical
# tracks still free, go to the detailed router, whose violations fail the route; an edge short of physical
# tracks fails here. A looser limit is for trials only.
TOP_OVERFLOW_LIMIT ?= 0
mcr_top-route: $(TOP_BUILD)/routed.odb
$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_DIR)/route_setup.tcl $(TOP_DIR)/route_final.tcl \
  $(TOP_DIR)/pin_buffers.tcl $(PNR_ROUTE_SETTINGS) \
  $(TOP_PROJECT)/scripts/check_global_route.sh
	$(TOP_LATE_FLOW) clean_route
	$(TOP_TIMED) top_grt $(TOP_LATE_FLOW) grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	sh $(TOP_PROJECT)/scripts/check_global_route.sh $(TOP_LOGS)/5_1_grt.log $(TOP_OVERFLOW_LIMIT) || { rm -f $@; exit 1; }
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grt.odb $(PNR_ROUTED_REPAIR)
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_TIMED) top_route $(TOP_LATE_FLOW) route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_BUILD)/detail_routed.odb
	cp $(TOP_RESULTS)/5_route.odb $@
	@violations=$$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt); \
	  echo "router violations: $$violations"; \
	  test $$violations -eq 0 || { rm -f $@; exit 1; }

# final database, netlist, parasitics and stream with the partitions' layout merged in
mcr_top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.png
$(TOP_BUILD)/final.def: $(TOP_BUILD)/routed.odb $(TOP_DIR)/final_setup.tcl $(TOP_PART_GDS)
	$(TOP_LATE_FLOW) clean_finish
	$(TOP_TIMED) top_final $(TOP_LATE_FLOW) finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.def $@
	sh $(TOP_PROJECT)/scripts/check_withdrawn.sh $@ $(TOP_BUILD)/final.v

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_KIT) TOP_DEF=$< TOP_VT="$(TOP_VT)" TOP_PICTURE=$@ TOP_ROUTED=1 \
	  openroad -exit -no_init $(TOP_DIR)/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1

# sign-off of the routed top, with the partition's routed views
mcr_top-signoff: $(TOP_BUILD)/final.def
	cd $(TOP_PROJECT) && $(TOP_TIMED) top_signoff $(SIGNOFF) run signoff/mcr_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# both levels timed flat, each partition copy with its own parasitics
TOP_FLAT := $(TOP_BUILD)/flat
mcr_top-flat: PNR_THREADS = $(TOP_THREADS)
mcr_top-flat: $(TOP_BUILD)/final.def
	mkdir -p $(TOP_FLAT)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_KIT=$(TOP_KIT) FLAT_SDC=$(TOP_SDC) FLAT_OUT=$(TOP_FLAT)/$${mode}_$$corner \
	      FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/final.spef \
	      FLAT_PART_NETLIST=$(TOP_HANDOFF)/final.v FLAT_PART_SPEF=$(TOP_HANDOFF)/final.spef \
	      $(TOP_TIMED) top_flat_$${mode}_$$corner $(TOP_PNR) $(TOP_DIR)/flat_timing.tcl > $(TOP_FLAT)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_FLAT)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(TOP_FLAT)/*_SS.txt $(TOP_FLAT)/*_FF.txt

# flat timing met in both modes at both corners
mcr_top-flat-verdict: mcr_top-flat
	python3 $(TOP_PROJECT)/scripts/flat_verdict.py $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_FLAT)/$(mode)_$(corner).txt))
