CHECKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/..)
ifndef TOOLS_DIR
include $(CHECKS_PROJECT)/tools/tools.mk
endif
include $(CHECKS_PROJECT)/tools/checks.mk

CHECKS_BUILD := $(CHECKS_PROJECT)/build/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases
CHECK_RUN ?= $(CHECKS_BUILD)/run

# the stage whose views are checked: placed, cts, route or final
CHECK_STAGE ?= placed
CHECK_PART_NETLIST ?= $(CHECKS_PROJECT)/build/mcr_part/$(CHECK_STAGE).v
CHECK_TOP_NETLIST ?= $(CHECKS_PROJECT)/build/mcr_top/$(CHECK_STAGE).v
CHECK_PART_DEF ?= $(CHECKS_PROJECT)/build/mcr_part/$(CHECK_STAGE).def
CHECK_TOP_DEF ?= $(CHECKS_PROJECT)/build/mcr_top/$(CHECK_STAGE).def
CHECK_PART_SYNTH ?= $(CHECKS_PROJECT)/build/mcr_part/synth.v
CHECK_TOP_SYNTH ?= $(CHECKS_PROJECT)/build/mcr_top/synth.v
CHECK_RTL_DIR ?= $(CHECKS_PROJECT)/rtl
CHECK_MACRO_MODEL := $(CHECKS_PROJECT)/tb/fakeram7_128x64.sv

# the specification's SLVT limit, in percent of the standard cells of a level
CHECK_SLVT_LIMIT := 35

# a simulation that runs longer has hung
CHECK_TIMEOUT := timeout 900

CHECK_PART_STEPS := scan-part slvt-part
CHECK_TOP_STEPS := scan-top reset-rtl reset-synth reset-netlist slvt-top
CHECK_STEPS := $(CHECK_PART_STEPS) $(CHECK_TOP_STEPS)
CHECK_SELFTESTS := selftest-scan-link selftest-scan-enable selftest-reset-slot_flag selftest-reset-gate_shut \
  selftest-slvt selftest-slvt-truncated selftest-global-route-short selftest-global-route-unread \
  selftest-flat-hold-miss selftest-flat-missing selftest-drc-full \
  selftest-drc-top-channel selftest-drc-top-band selftest-drc-top-over selftest-drc-top-unplaced

.PHONY: check-global-route check-flat check-drc-full-part check-drc-top-area checks checks-part checks-top checks-selftest $(addprefix check-,$(CHECK_STEPS)) $(CHECK_SELFTESTS)

# the kit has cell models for RVT only, and the LVT and SLVT cells share their function
CHECK_KIT_MODELS := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_*.v empty.v))
$(CHECKS_BUILD)/cells.v: $(CHECK_KIT_MODELS) $(CHECKS_DIR)/checks.mk
	@test -n "$(CHECK_KIT_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	cat $(CHECK_KIT_MODELS) > $@.partial
	for vt in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT_MODELS) >> $@.partial || exit 1; \
	done
	mv $@.partial $@

# scan shift: trace the chains of a netlist, then shift a random pattern through all of them
# $(1) level, $(2) its clocks, $(3) netlists with the level's first
define scan_check
	@for file in $(3); do test -s $$file || { echo "missing netlist $$file"; exit 1; }; done
	rm -rf $(CHECK_RUN)/scan_$(1)
	tclsh $(CHECKS_DIR)/scan_trace.tcl $(1) "$(2)" $(CHECK_RUN)/scan_$(1) $(3)
	$(CHECK_TIMEOUT) $(CHECK_SIM) scan_shift_tb $(3) $(CHECKS_BUILD)/cells.v $(CHECK_MACRO_MODEL) \
	  $(CHECK_RUN)/scan_$(1)/scan_chains.sv $(CHECKS_DIR)/scan_shift_tb.sv > $(CHECK_RUN)/scan_$(1)/shift.log 2>&1 \
	  || { tail -20 $(CHECK_RUN)/scan_$(1)/shift.log; grep -m 1 '[1-9][0-9]* of [0-9]* bits wrong' $(CHECK_RUN)/scan_$(1)/shift.log; exit 1; }
	grep -q '^SCAN PASS' $(CHECK_RUN)/scan_$(1)/shift.log
	@awk '/^chain .* bits wrong/ { chains++; if ($$3 > longest) longest = $$3 } \
	  END { printf "scan $(1): %d chains shifted, longest %d stages\n", chains, longest }' $(CHECK_RUN)/scan_$(1)/shift.log
endef

check-scan-part: $(CHECKS_BUILD)/cells.v
	$(call scan_check,mcr_part,core_clk,$(CHECK_PART_NETLIST))

check-scan-top: $(CHECKS_BUILD)/cells.v
	$(call scan_check,mcr_top,core_clk hclk,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))

# no control port of either level unknown after both resets, from an unknown start
# $(1) name, $(2) sources
define reset_check
	@for file in $(2); do test -s $$file || { echo "missing source $$file"; exit 1; }; done
	mkdir -p $(CHECK_RUN)
	$(CHECK_TIMEOUT) $(CHECK_SIM) reset_x_tb $(CHECKS_BUILD)/cells.v $(CHECK_MACRO_MODEL) $(2) $(CHECKS_DIR)/reset_x_tb.sv \
	  > $(CHECK_RUN)/reset_$(1).log 2>&1 \
	  || { tail -20 $(CHECK_RUN)/reset_$(1).log; sed -n 's/^\([0-9]* core cycles after reset\)/reset $(1): \1/p' $(CHECK_RUN)/reset_$(1).log; exit 1; }
	grep -q '^RESET X PASS' $(CHECK_RUN)/reset_$(1).log
	@sed -n 's/^\([0-9]* core cycles after reset\)/reset $(1): \1/p' $(CHECK_RUN)/reset_$(1).log
endef

check-reset-rtl: $(CHECKS_BUILD)/cells.v
	$(call reset_check,rtl,$(or $(wildcard $(CHECK_RTL_DIR)/*.sv),$(CHECK_RTL_DIR)/mcr_top.sv))

check-reset-synth: $(CHECKS_BUILD)/cells.v
	$(call reset_check,synth,$(CHECK_TOP_SYNTH) $(CHECK_PART_SYNTH))

check-reset-netlist: $(CHECKS_BUILD)/cells.v
	$(call reset_check,$(CHECK_STAGE),$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))

# SLVT share of the standard cells, on the DEF of each level
check-slvt-part:
	tclsh $(CHECKS_DIR)/slvt_share.tcl $(CHECK_SLVT_LIMIT) $(CHECK_PART_DEF)

check-slvt-top:
	tclsh $(CHECKS_DIR)/slvt_share.tcl $(CHECK_SLVT_LIMIT) $(CHECK_TOP_DEF)

# one line for each target: verdict, time and its last line
# $(1) targets, $(2) folder of their logs
define run_each
	@mkdir -p $(2)
	@failed=0; \
	for target in $(1); do \
	  start=$$(date +%s); \
	  if $(CHECKS_MAKE) $$target > $(2)/$$target.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$target ($$(( $$(date +%s) - start )) s): $$(grep -v '^make' $(2)/$$target.log | tail -n 1)"; \
	done; \
	test $$failed -eq 0
endef

checks:
	$(call run_each,$(addprefix check-,$(CHECK_STEPS)),$(CHECK_RUN))

checks-part:
	$(call run_each,$(addprefix check-,$(CHECK_PART_STEPS)),$(CHECK_RUN))

checks-top:
	$(call run_each,$(addprefix check-,$(CHECK_TOP_STEPS)),$(CHECK_RUN))

# bad inputs: each check must fail on its own, with the message that names the fault
# $(1) the check with its variables, $(2) the expected message
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/selftest
	@if $(CHECKS_MAKE) $(1) > $(CHECKS_BUILD)/selftest/$@_check.log 2>&1; then \
	  echo "$@: the check passed a bad input"; exit 1; \
	elif grep -q '$(2)' $(CHECKS_BUILD)/selftest/$@_check.log; then \
	  echo "$@: failed as expected, $$(grep -m 1 '$(2)' $(CHECKS_BUILD)/selftest/$@_check.log)"; \
	else \
	  tail -5 $(CHECKS_BUILD)/selftest/$@_check.log; echo "$@: failed, but not with '$(2)'"; exit 1; \
	fi
endef

# copies of the partition's netlist with one scan fault each
$(CHECKS_BUILD)/selftest/%.v: $(CHECKS_CASES)/%.sed $(CHECK_PART_NETLIST)
	mkdir -p $(@D)
	sed -f $< $(CHECK_PART_NETLIST) > $@.partial
	! cmp -s $@.partial $(CHECK_PART_NETLIST)
	mv $@.partial $@

selftest-scan-link: $(CHECKS_BUILD)/selftest/scan_link_broken.v
	$(call expect_failure,check-scan-part CHECK_PART_NETLIST=$< CHECK_RUN=$(CHECKS_BUILD)/selftest,ends at a constant)

selftest-scan-enable: $(CHECKS_BUILD)/selftest/scan_enable_stuck.v
	$(call expect_failure,check-scan-part CHECK_PART_NETLIST=$< CHECK_RUN=$(CHECKS_BUILD)/selftest,[1-9][0-9]* of [0-9]* bits wrong)

# copies of the RTL with one reset fault each: a reorder slot's filled flag
# without reset, and clock gates that stay shut during reset
selftest-reset-slot_flag selftest-reset-gate_shut: selftest-reset-%: $(CHECKS_CASES)/reset_%.patch
	rm -rf $(CHECKS_BUILD)/selftest/$*
	mkdir -p $(CHECKS_BUILD)/selftest/$*
	cp -r $(CHECKS_PROJECT)/rtl $(CHECKS_BUILD)/selftest/$*/rtl
	patch -s -d $(CHECKS_BUILD)/selftest/$* -p1 < $<
	$(call expect_failure,check-reset-rtl CHECK_RTL_DIR=$(CHECKS_BUILD)/selftest/$*/rtl CHECK_RUN=$(CHECKS_BUILD)/selftest/$*,unknown samples. [a-z])

selftest-slvt:
	$(call expect_failure,check-slvt-part CHECK_PART_DEF=$(CHECKS_CASES)/slvt_heavy.v,slvt share: .*limit)

selftest-slvt-truncated:
	$(call expect_failure,check-slvt-part CHECK_PART_DEF=$(CHECKS_CASES)/slvt_truncated.def,declares)

checks-selftest:
	$(call run_each,$(CHECK_SELFTESTS),$(CHECKS_BUILD)/selftest)

# global route gate of the top: a route with edges short of tracks, and a log without the count
selftest-global-route-short:
	$(call expect_failure,check-global-route GLOBAL_ROUTE_LOG=$(CHECKS_CASES)/grt_short.log,edges short of tracks)

selftest-global-route-unread:
	$(call expect_failure,check-global-route GLOBAL_ROUTE_LOG=$(CHECKS_CASES)/grt_unread.log,no count of edges short)

check-global-route:
	sh $(CHECKS_PROJECT)/scripts/check_global_route.sh $(GLOBAL_ROUTE_LOG) 0

selftest-flat-hold-miss:
	$(call expect_failure,check-flat FLAT_SUMMARIES='$(wildcard $(CHECKS_CASES)/flat_hold_miss/*.txt)',func FF hold -2.4 ps)

selftest-flat-missing:
	$(call expect_failure,check-flat FLAT_SUMMARIES='$(CHECKS_CASES)/flat_hold_miss/func_SS.txt',no hold figure for shift at FF)

# flat timing met in both modes at both corners
check-flat:
	python3 $(CHECKS_PROJECT)/scripts/flat_verdict.py $(FLAT_SUMMARIES)

# whole-die DRC with the flow's deck, beside sign-off's sample of windows: the die in 20 um tiles, CHECK_DRC_THREADS
# tiles at a time, each on one core
CHECK_DRC_THREADS ?= 4
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_PART_GDS ?= $(CHECKS_PROJECT)/build/mcr_part/final.gds
check-drc-full-part:
	$(CHECK_PYTHON) $(CHECKS_PROJECT)/scripts/drc_full.py $(CHECK_PART_GDS) $(CHECK_RUN)/drc_full_part $(CHECK_DRC_THREADS)

selftest-drc-full:
	mkdir -p $(CHECKS_BUILD)/selftest
	$(CHECK_PYTHON) $(CHECKS_CASES)/drc_m2_spacing.py $(CHECKS_BUILD)/selftest/drc_m2_spacing.gds
	$(call expect_failure,check-drc-full-part CHECK_PART_GDS=$(CHECKS_BUILD)/selftest/drc_m2_spacing.gds CHECK_RUN=$(CHECKS_BUILD)/selftest,judged rule M2.S)

# DRC of the top outside its partitions' interiors, which the partition's whole-die check covers. Tiles inside an
# interior run only M6 and the layers above it, which the top draws there
CHECK_TOP_GDS ?= $(CHECKS_PROJECT)/build/mcr_top/final.gds
CHECK_PART_CELL ?= mcr_part
check-drc-top-area:
	$(CHECK_PYTHON) $(CHECKS_PROJECT)/scripts/drc_full.py $(CHECK_TOP_GDS) $(CHECK_RUN)/drc_top_area $(CHECK_DRC_THREADS) \
	  --partition $(CHECK_PART_CELL)

# a stand-in top with one fault of its own in each case, beside a fault in the partition's interior that must not count
DRC_TOP_EXPECTED_channel := judged rule M2.S.1: 1 markers in tile_05_01$$
DRC_TOP_EXPECTED_band := judged rule M2.S.1: 1 markers in tile_01_01$$
DRC_TOP_EXPECTED_over := judged rule M7.S.1: 2 markers in tile_02_01$$
DRC_TOP_EXPECTED_unplaced := no cell mcr_part in the layout
selftest-drc-top-channel selftest-drc-top-band selftest-drc-top-over selftest-drc-top-unplaced: selftest-drc-top-%:
	mkdir -p $(CHECKS_BUILD)/selftest
	$(CHECK_PYTHON) $(CHECKS_CASES)/drc_top_area.py $* $(CHECKS_BUILD)/selftest/drc_top_$*.gds
	$(call expect_failure,check-drc-top-area CHECK_TOP_GDS=$(CHECKS_BUILD)/selftest/drc_top_$*.gds CHECK_RUN=$(CHECKS_BUILD)/selftest/$@,$(DRC_TOP_EXPECTED_$*))
