TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_PROJECT := $(abspath $(TOP_DIR)/../..)
ifndef TOOLS_DIR
include $(TOP_PROJECT)/tools/tools.mk
endif
SIGNOFF ?= signoff

TOP_BUILD := $(TOP_PROJECT)/build/mcr_top
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mcr_top/base
TOP_KIT := $(TOP_BUILD)/platform
TOP_SDC := $(TOP_PROJECT)/constraints/mcr_top.sdc
TOP_RTL ?= $(filter-out $(wildcard $(TOP_PROJECT)/rtl/mcr_part*.sv) $(TOP_PROJECT)/rtl/mcr_sram_128x64.sv,$(wildcard $(TOP_PROJECT)/rtl/*.sv))
TOP_VT := RVT LVT
TOP_THREADS ?= 4

# views of the partition, made from its placed database
TOP_VIEWS ?= $(TOP_BUILD)/views
TOP_PART_PLACED ?= $(TOP_PROJECT)/build/mcr_part/results/asap7/mcr_part/base/3_place.odb

TOP_TIMED = $(TOP_PROJECT)/scripts/timed.sh $(TOP_BUILD)/times.txt
$(TOP_BUILD)/%: PNR_THREADS = $(TOP_THREADS)
TOP_PNR = $(PNR_RUN)

# the stock flow from the netlist on, which it must not synthesize again
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=base \
  PLATFORM_DIR=$(TOP_KIT) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
  TOP_PROJECT=$(TOP_PROJECT) TOP_VIEWS=$(TOP_VIEWS) SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_STAGE = PLATFORM_DIR=$(TOP_KIT) STAGE_VT="$(TOP_VT)" STAGE_MACROS=mcr_part

.PHONY: mcr_top-synth mcr_top-floorplan mcr_top-place mcr_top-views mcr_top-early

# the kit without the withdrawn shape, with the partition's slow views beside the cells
$(TOP_KIT)/memories.txt: $(TOP_VIEWS)/mcr_part.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/mcr_part_$(corner).lib) $(TOP_PROJECT)/scripts/kit_copy.sh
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
$(TOP_BUILD)/floorplan.def: $(TOP_RESULTS)/1_2_yosys.v $(wildcard $(TOP_DIR)/*.tcl $(TOP_DIR)/config.mk $(TOP_PROJECT)/flow/common/*.tcl)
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
mcr_top-views: $(TOP_BUILD)/views/mcr_part.lef $(foreach corner,ss tt ff,$(TOP_BUILD)/views/mcr_part_$(corner).lib)
$(TOP_BUILD)/views/mcr_part_%.lib: $(TOP_PART_PLACED) $(TOP_PROJECT)/constraints/mcr_part.sdc
	mkdir -p $(TOP_BUILD)/views
	grep -v set_driving_cell $(TOP_PROJECT)/constraints/mcr_part.sdc > $(TOP_BUILD)/views/mcr_part_views.sdc
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PART_DB=$(TOP_PART_PLACED) PART_SDC=$(TOP_BUILD)/views/mcr_part_views.sdc \
	  PART_CORNER=$* PART_OUT=$(TOP_BUILD)/views \
	  $(TOP_TIMED) top_views_$* $(TOP_PNR) $(TOP_DIR)/views.tcl > $(TOP_BUILD)/views/views_$*.log 2>&1
$(TOP_BUILD)/views/mcr_part.lef: $(TOP_BUILD)/views/mcr_part_ss.lib

# sign-off's constraint and tap checks, on the placed DEF once there is one
mcr_top-early:
	cd $(TOP_PROJECT) && $(TOP_TIMED) top_early $(SIGNOFF) run signoff/mcr_top.toml --early \
	  $(if $(wildcard $(TOP_BUILD)/placed.def),$(TOP_BUILD)/placed.def,$(TOP_BUILD)/synth.v)
