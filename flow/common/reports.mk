REPORT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPORT_PROJECT := $(abspath $(REPORT_DIR)/../..)
ifndef TOOLS_DIR
include $(REPORT_PROJECT)/tools/tools.mk
endif
REPORT_MAKE := $(MAKE) --no-print-directory -f $(REPORT_DIR)/reports.mk
REPORT_SCRIPTS := $(REPORT_PROJECT)/scripts

# the build whose stage databases are read, which may be another worktree's or a kept run's, and where the
# report goes
REPORT_BUILD ?= $(REPORT_PROJECT)/build
REPORT_OUT ?= $(REPORT_PROJECT)/build/clock_report
REPORT_THREADS ?= 4
REPORT_CORNERS := SS FF
REPORT_PARTITIONS := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7

# partition stages in flow order, the floorplan first as the base that placement adds to
REPORT_PART_RESULTS = $(REPORT_BUILD)/mcr_part/results/asap7/mcr_part/base
REPORT_PART_STAGES = floorplan:$(REPORT_PART_RESULTS)/2_floorplan.odb place:$(REPORT_PART_RESULTS)/3_place.odb \
  cts:$(REPORT_PART_RESULTS)/4_1_cts.odb grt:$(REPORT_PART_RESULTS)/5_1_grt.odb \
  route:$(REPORT_PART_RESULTS)/5_2_route.odb final:$(REPORT_PART_RESULTS)/6_final.odb
REPORT_PART_KIT = $(REPORT_BUILD)/platform/asap7
REPORT_PART_MEMORY = $(REPORT_PART_KIT)/lib/NLDM/fakeram7_128x64.lib
REPORT_PART_SDC ?= $(REPORT_PROJECT)/constraints/mcr_part.sdc

# top stages, with the partition's hand-off views, netlist and parasitics that the top was built on
REPORT_TOP_BUILD = $(REPORT_BUILD)/mcr_top
REPORT_TOP_STAGES = floorplan:$(REPORT_TOP_BUILD)/floorplan.odb place:$(REPORT_TOP_BUILD)/placed.odb \
  cts:$(REPORT_TOP_BUILD)/cts.odb grt:$(REPORT_TOP_BUILD)/grt.odb route:$(REPORT_TOP_BUILD)/detail_routed.odb \
  final:$(REPORT_TOP_BUILD)/final.odb
REPORT_TOP_KIT = $(REPORT_TOP_BUILD)/platform
REPORT_TOP_PARTITION = $(REPORT_TOP_BUILD)/partition
REPORT_TOP_SDC ?= $(REPORT_PROJECT)/constraints/mcr_top.sdc

.PHONY: clock-report clock-report-part clock-report-top clock-report-selftest

clock-report: clock-report-part clock-report-top

# one session for each stage database: its cells and their place in the clock network
# $(1) level, $(2) stage:database pairs, $(3) kit, $(4) thresholds, $(5) macro views, $(6) clock ports
define stage_lists
	rm -rf $(REPORT_OUT)/$(1)
	mkdir -p $(REPORT_OUT)/$(1)
	@for pair in $(2); do \
	  stage=$${pair%%:*}; \
	  REPORT_DB=$${pair#*:} REPORT_KIT=$(3) REPORT_VT="$(4)" REPORT_LIBS="$(5)" REPORT_CLOCK_PORTS="$(6)" \
	    REPORT_OUT=$(REPORT_OUT)/$(1)/$$stage.cells \
	    $(PNR_RUN) $(REPORT_SCRIPTS)/stage_cells.tcl > $(REPORT_OUT)/$(1)/$$stage.log 2>&1 \
	    || { grep -h 'clock report' $(REPORT_OUT)/$(1)/$$stage.log || tail -5 $(REPORT_OUT)/$(1)/$$stage.log; exit 1; }; \
	  echo "$(1) $$stage: $$(grep -h '^clock report' $(REPORT_OUT)/$(1)/$$stage.log)"; \
	done
endef

# one session for each corner
# $(1) level, $(2) timing name, $(3) the session's settings, with $$lower for the corner in lower case
define corner_arrivals
	@for corner in $(REPORT_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  REPORT_CORNER=$$corner REPORT_OUT=$(REPORT_OUT)/$(1)/$(2)_$$corner.arrivals $(3) \
	    $(PNR_RUN) $(REPORT_SCRIPTS)/clock_arrivals.tcl > $(REPORT_OUT)/$(1)/$(2)_$$corner.log 2>&1 \
	    || { grep -h 'clock report' $(REPORT_OUT)/$(1)/$(2)_$$corner.log || tail -5 $(REPORT_OUT)/$(1)/$(2)_$$corner.log; exit 1; }; \
	  echo "$(1) $(2) $$corner: $$(grep -h '^clock report' $(REPORT_OUT)/$(1)/$(2)_$$corner.log)"; \
	done
endef

clock-report-part clock-report-top: PNR_THREADS = $(REPORT_THREADS)

clock-report-part:
	$(call stage_lists,mcr_part,$(REPORT_PART_STAGES),$(REPORT_PART_KIT),RVT LVT SLVT,$(REPORT_PART_MEMORY),core_clk)
	$(call corner_arrivals,mcr_part,layout,REPORT_KIT=$(REPORT_PART_KIT) REPORT_VT="RVT LVT SLVT" \
	  REPORT_LIBS=$(REPORT_PART_MEMORY) REPORT_DB=$(REPORT_PART_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(REPORT_BUILD)/mcr_part/final.spef REPORT_SDC=$(REPORT_PART_SDC) REPORT_CLOCKS=core_clk)
	tclsh $(REPORT_SCRIPTS)/clock_report.tcl mcr_part $(REPORT_OUT)/mcr_part "$(foreach pair,$(REPORT_PART_STAGES),$(firstword $(subst :, ,$(pair))))" \
	  "$(REPORT_CORNERS)" layout $(REPORT_OUT)/mcr_part > /dev/null
	@echo "mcr_part: $(REPORT_OUT)/mcr_part.txt, $(REPORT_OUT)/mcr_part.csv"

# the top alone with the partitions' views, then both levels flat
clock-report-top:
	$(call stage_lists,mcr_top,$(REPORT_TOP_STAGES),$(REPORT_TOP_KIT),RVT LVT,$(REPORT_TOP_PARTITION)/mcr_part_ss.lib,core_clk hclk)
	$(call corner_arrivals,mcr_top,layout,REPORT_KIT=$(REPORT_TOP_KIT) REPORT_VT="RVT LVT" \
	  REPORT_LIBS=$(REPORT_TOP_PARTITION)/mcr_part_$$lower.lib REPORT_DB=$(REPORT_TOP_BUILD)/final.odb \
	  REPORT_SPEF=$(REPORT_TOP_BUILD)/final.spef REPORT_SDC=$(REPORT_TOP_SDC) REPORT_CLOCKS="core_clk hclk")
	$(call corner_arrivals,mcr_top,flat,REPORT_DB= REPORT_KIT=$(REPORT_TOP_KIT) REPORT_VT="RVT LVT SLVT" \
	  REPORT_LIBS=$(REPORT_TOP_KIT)/lib/NLDM/fakeram7_128x64.lib \
	  REPORT_NETLISTS="$(REPORT_TOP_PARTITION)/final.v $(REPORT_TOP_BUILD)/final.v" REPORT_DESIGN=mcr_top \
	  REPORT_SPEF=$(REPORT_TOP_BUILD)/final.spef REPORT_BLOCK_SPEF=$(REPORT_TOP_PARTITION)/final.spef \
	  REPORT_BLOCKS="$(REPORT_PARTITIONS)" REPORT_SDC=$(REPORT_TOP_SDC) REPORT_CLOCKS="core_clk hclk")
	tclsh $(REPORT_SCRIPTS)/clock_report.tcl mcr_top $(REPORT_OUT)/mcr_top "$(foreach pair,$(REPORT_TOP_STAGES),$(firstword $(subst :, ,$(pair))))" \
	  "$(REPORT_CORNERS)" "layout flat" $(REPORT_OUT)/mcr_top > /dev/null
	@echo "mcr_top: $(REPORT_OUT)/mcr_top.txt, $(REPORT_OUT)/mcr_top.csv"

# bad inputs: each must fail with the message that names the fault
# $(1) command, $(2) the expected message
define report_expect_failure
	@mkdir -p $(REPORT_OUT)/selftest
	@if $(1) > $(REPORT_OUT)/selftest/$@.log 2>&1; then \
	  echo "$@: the report passed a bad input"; exit 1; \
	elif grep -q '$(2)' $(REPORT_OUT)/selftest/$@.log; then \
	  echo "$@: failed as expected, $$(grep -m 1 '$(2)' $(REPORT_OUT)/selftest/$@.log | sed 's/.*clock report: //')"; \
	else \
	  tail -5 $(REPORT_OUT)/selftest/$@.log; echo "$@: failed, but not with '$(2)'"; exit 1; \
	fi
endef

REPORT_CASES := $(REPORT_PROJECT)/tests/cases/clock_report_lists
REPORT_SELFTESTS := selftest-clock-report-missing selftest-clock-report-order selftest-clock-report-unparsed \
  selftest-clock-report-unclocked
.PHONY: $(REPORT_SELFTESTS)

clock-report-selftest: $(REPORT_SELFTESTS)

# the partition's routed database where none was saved
selftest-clock-report-missing:
	$(call report_expect_failure,$(REPORT_MAKE) clock-report-part REPORT_OUT=$(REPORT_OUT)/selftest/missing \
	  REPORT_PART_STAGES=route:$(REPORT_CASES)/5_2_route.odb,missing stage database)

# stage lists with the final stage, filler cells and all, given ahead of the clock tree
selftest-clock-report-order:
	$(call report_expect_failure,tclsh $(REPORT_SCRIPTS)/clock_report.tcl mcr_part $(REPORT_CASES) \
	  "floorplan place final cts grt route" "SS FF" layout $(REPORT_OUT)/selftest/order,lacks .* cells of stage final)

# an arrival list whose register section ends a pin short
selftest-clock-report-unparsed:
	$(call report_expect_failure,tclsh $(REPORT_SCRIPTS)/clock_report.tcl mcr_part $(REPORT_CASES) \
	  "floorplan place cts grt route final" "SS FF" layout $(REPORT_OUT)/selftest/unparsed,unparsed line)

# the partition's constraints with the clock gate of one macro cut, so that the macro has no clock arrival
selftest-clock-report-unclocked:
	$(call report_expect_failure,$(REPORT_MAKE) clock-report-part REPORT_OUT=$(REPORT_OUT)/selftest/unclocked \
	  REPORT_PART_SDC=$(REPORT_PROJECT)/tests/cases/clock_gate_cut.sdc,no propagated clock arrival at 1 of)

# hold endpoints near the limit at FF, sorted by the clock tree branches of launch and capture
HOLD_CAUSE_BUILD ?= $(REPORT_PROJECT)/build
HOLD_CAUSE_OUT ?= $(REPORT_PROJECT)/build/hold_causes
HOLD_CAUSE_WINDOW ?= 35
HOLD_CAUSE_MARGIN ?= 20
HOLD_CAUSE_PART_DB ?= $(HOLD_CAUSE_BUILD)/mcr_part/results/asap7/mcr_part/base/6_final.odb
HOLD_CAUSE_PART_KIT = $(HOLD_CAUSE_BUILD)/platform/asap7
HOLD_CAUSE_TOP = $(HOLD_CAUSE_BUILD)/mcr_top
HOLD_CAUSE_RUN = env CAUSE_CORNER=FF CAUSE_VT="RVT LVT SLVT" CAUSE_MODES="func shift" CAUSE_MARGIN=$(HOLD_CAUSE_MARGIN)

# the stage less sign-off slack files of scripts/parasitic_gap.tcl, where they were made
HOLD_CAUSE_GAPS ?=

.PHONY: hold-causes hold-causes-part hold-causes-top hold-causes-selftest

hold-causes: hold-causes-part hold-causes-top
ifneq ($(HOLD_CAUSE_GAPS),)
	tclsh $(REPORT_SCRIPTS)/gap_margins.tcl $(HOLD_CAUSE_GAPS) part top | tee $(HOLD_CAUSE_OUT)/gap_margins.txt
endif

hold-causes-part hold-causes-top: PNR_THREADS = 1

hold-causes-part:
	@mkdir -p $(HOLD_CAUSE_OUT)
	$(HOLD_CAUSE_RUN) CAUSE_KIT=$(HOLD_CAUSE_PART_KIT) CAUSE_VIEWS=$(HOLD_CAUSE_PART_KIT)/lib/NLDM/fakeram7_128x64.lib \
	  CAUSE_DB=$(HOLD_CAUSE_PART_DB) CAUSE_SPEF=$(HOLD_CAUSE_BUILD)/mcr_part/final.spef \
	  CAUSE_SDC=$(REPORT_PROJECT)/constraints/mcr_part.sdc CAUSE_WINDOW=$(HOLD_CAUSE_WINDOW) \
	  CAUSE_OUT=$(HOLD_CAUSE_OUT)/mcr_part $(PNR_RUN) $(REPORT_SCRIPTS)/hold_causes.tcl > $(HOLD_CAUSE_OUT)/mcr_part.log 2>&1 \
	  || { grep -h 'hold causes' $(HOLD_CAUSE_OUT)/mcr_part.log || tail -5 $(HOLD_CAUSE_OUT)/mcr_part.log; exit 1; }
	@cat $(HOLD_CAUSE_OUT)/mcr_part.txt

hold-causes-top:
	@mkdir -p $(HOLD_CAUSE_OUT)
	$(HOLD_CAUSE_RUN) CAUSE_KIT=$(HOLD_CAUSE_TOP)/platform CAUSE_VIEWS=$(HOLD_CAUSE_TOP)/partition/mcr_part_ff.lib \
	  CAUSE_DB=$(HOLD_CAUSE_TOP)/final.odb CAUSE_SPEF=$(HOLD_CAUSE_TOP)/final.spef \
	  CAUSE_SDC=$(REPORT_PROJECT)/constraints/mcr_top.sdc CAUSE_WINDOW=$(HOLD_CAUSE_WINDOW) \
	  CAUSE_OUT=$(HOLD_CAUSE_OUT)/mcr_top $(PNR_RUN) $(REPORT_SCRIPTS)/hold_causes.tcl > $(HOLD_CAUSE_OUT)/mcr_top.log 2>&1 \
	  || { grep -h 'hold causes' $(HOLD_CAUSE_OUT)/mcr_top.log || tail -5 $(HOLD_CAUSE_OUT)/mcr_top.log; exit 1; }
	@cat $(HOLD_CAUSE_OUT)/mcr_top.txt

HOLD_CAUSE_SELFTESTS := selftest-hold-causes-placed selftest-hold-causes-empty
.PHONY: $(HOLD_CAUSE_SELFTESTS)

hold-causes-selftest: $(HOLD_CAUSE_SELFTESTS)

# the partition's placed database, which has no clock tree yet
selftest-hold-causes-placed:
	$(call report_expect_failure,$(REPORT_MAKE) hold-causes-part HOLD_CAUSE_OUT=$(REPORT_OUT)/selftest/placed \
	  HOLD_CAUSE_PART_DB=$(HOLD_CAUSE_BUILD)/mcr_part/results/asap7/mcr_part/base/3_place.odb,no clock tree)

# a window that no endpoint falls in
selftest-hold-causes-empty:
	$(call report_expect_failure,$(REPORT_MAKE) hold-causes-part HOLD_CAUSE_OUT=$(REPORT_OUT)/selftest/empty \
	  HOLD_CAUSE_WINDOW=-1000,endpoint list is empty)
