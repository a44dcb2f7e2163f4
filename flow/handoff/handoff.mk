HANDOFF_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
HANDOFF_PROJECT := $(abspath $(HANDOFF_DIR)/../..)
ifndef TOOLS_DIR
include $(HANDOFF_PROJECT)/tools/tools.mk
endif
ifndef PART_DIR
include $(HANDOFF_PROJECT)/flow/mcr_part/part.mk
endif
ifndef TOP_DIR
include $(HANDOFF_PROJECT)/flow/mcr_top/top.mk
endif

# the build whose routed levels are handed off, and the checkout that made it.
# Both can name another clone, whose build is then only read.
HANDOFF_FROM ?= $(HANDOFF_PROJECT)/build
HANDOFF_SOURCE ?= $(HANDOFF_PROJECT)
HANDOFF_KIT := $(HANDOFF_FROM)/platform/asap7
HANDOFF_OUT := $(HANDOFF_PROJECT)/build/handoff
HANDOFF_WORK := $(HANDOFF_PROJECT)/build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS := mcr_part mcr_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

$(HANDOFF_OUT)/% $(HANDOFF_WORK)/%: PNR_THREADS = $(HANDOFF_THREADS)

# each level's routed files, the target of its final step, its cells and its macros' views
HANDOFF_IN_mcr_part := $(HANDOFF_FROM)/mcr_part
HANDOFF_IN_mcr_top := $(HANDOFF_FROM)/mcr_top
HANDOFF_FINAL_mcr_part := $(HANDOFF_IN_mcr_part)/final.gds
HANDOFF_FINAL_mcr_top := $(HANDOFF_IN_mcr_top)/final.def
HANDOFF_VT_mcr_part := $(PART_VT)
HANDOFF_VT_mcr_top := $(TOP_VT)
HANDOFF_MACROS_mcr_part := $(HANDOFF_KIT)/lib/NLDM/fakeram7_128x64.lib
HANDOFF_MACROS_mcr_top := $(HANDOFF_IN_mcr_top)/partition/mcr_part_CORNER.lib

# the environment of a session on the routed database of level $(1) at corner $(2)
handoff_session = HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=$(2) HANDOFF_VT="$(HANDOFF_VT_$(1))" \
  HANDOFF_MACRO_LIBS="$(subst CORNER,$(2),$(HANDOFF_MACROS_$(1)))" HANDOFF_LEVEL=$(1) \
  HANDOFF_DB=$(HANDOFF_IN_$(1))/final.odb HANDOFF_SPEF=$(HANDOFF_IN_$(1))/final.spef

# a session of the layout tool with script $(1) and log $(2), which shows the log's end on failure
handoff_run = $(PNR_RUN) $(HANDOFF_DIR)/$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

handoff_files = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .odb .def .v _pg.v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-check handoff-check-selftest

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/MANIFEST.txt)

# rules that both levels share: copies of the final step's files, the netlist
# with supply pins, one constraint file for each mode and corner, and the list
define handoff_level
$(addprefix $(HANDOFF_OUT)/$(1)/$(1).,gds odb def v spef): $(HANDOFF_OUT)/$(1)/$(1).%: $(HANDOFF_FINAL_$(1))
	mkdir -p $$(@D)
	cp $(HANDOFF_IN_$(1))/final.$$* $$@

$(HANDOFF_OUT)/$(1)/$(1)_pg.v: $(HANDOFF_FINAL_$(1)) $(HANDOFF_DIR)/netlist.tcl $(HANDOFF_DIR)/load.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	$(call handoff_session,$(1),ss) HANDOFF_OUT=$$@ HANDOFF_REACH=$(HANDOFF_WORK)/$(1)_macro_ports.txt \
	  $$(call handoff_run,netlist.tcl,$(HANDOFF_WORK)/$(1)_netlist.log)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(mode)_$(corner).sdc)): \
  $(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_FINAL_$(1)) $(HANDOFF_SOURCE)/constraints/$(1).sdc $(HANDOFF_DIR)/sdc.tcl \
  $(HANDOFF_DIR)/load.tcl $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_MACROS_$(1))))
	mkdir -p $$(@D) $(HANDOFF_WORK)
	$$(call handoff_session,$(1),$$(lastword $$(subst _, ,$$*))) SIGNOFF_MODE=$$(firstword $$(subst _, ,$$*)) \
	  HANDOFF_SDC=$(HANDOFF_SOURCE)/constraints/$(1).sdc HANDOFF_OUT=$$@ \
	  $$(call handoff_run,sdc.tcl,$(HANDOFF_WORK)/$(1)_sdc_$$*.log)

$(HANDOFF_OUT)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) $(HANDOFF_DIR)/manifest.tcl
	tclsh $(HANDOFF_DIR)/manifest.tcl $(1) $(HANDOFF_FROM) $(HANDOFF_SOURCE) $(HANDOFF_WORK)/$(1)_macro_ports.txt \
	  $$@ $(call handoff_files,$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the partition's abstract and timing views are those that its own flow wrote
$(addprefix $(HANDOFF_OUT)/mcr_part/,mcr_part.lef mcr_part_ss.lib mcr_part_tt.lib mcr_part_ff.lib): \
  $(HANDOFF_OUT)/mcr_part/%: $(HANDOFF_IN_mcr_part)/views/%
	mkdir -p $(@D)
	cp $< $@

# the top's, one session a corner, from its constraints without the driving cells
$(HANDOFF_WORK)/mcr_top_views.sdc: $(HANDOFF_SOURCE)/constraints/mcr_top.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_OUT)/mcr_top/mcr_top_%.lib: $(HANDOFF_FINAL_mcr_top) $(HANDOFF_WORK)/mcr_top_views.sdc \
  $(subst CORNER,%,$(HANDOFF_MACROS_mcr_top)) $(HANDOFF_DIR)/views.tcl $(HANDOFF_DIR)/load.tcl
	mkdir -p $(@D)
	$(call handoff_session,mcr_top,$*) HANDOFF_SDC=$(HANDOFF_WORK)/mcr_top_views.sdc HANDOFF_OUT=$(@D) \
	  $(call handoff_run,views.tcl,$(HANDOFF_WORK)/mcr_top_views_$*.log)
	test -s $@

$(HANDOFF_OUT)/mcr_top/mcr_top.lef: $(HANDOFF_OUT)/mcr_top/mcr_top_ss.lib
	test -s $@

# the top was built and timed with its own copies of the partition's views,
# which must be the views handed off
$(HANDOFF_WORK)/mcr_top_partition_views.txt: $(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_OUT)/mcr_part/mcr_part_$(corner).lib $(subst CORNER,$(corner),$(HANDOFF_MACROS_mcr_top)))
	for corner in $(HANDOFF_CORNERS); do \
	  cmp $(HANDOFF_OUT)/mcr_part/mcr_part_$$corner.lib $(subst CORNER,$$corner,$(HANDOFF_MACROS_mcr_top)) || exit 1; \
	done
	sha256sum $(HANDOFF_OUT)/mcr_part/mcr_part_*.lib > $@

$(HANDOFF_OUT)/mcr_top/MANIFEST.txt: $(HANDOFF_WORK)/mcr_top_partition_views.txt

# one check of the views: each level's hand-off constraints read alone against
# the project's constraints on the same database and parasitics, and each
# level's timing views at their ports against the budgets of its sign-off
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECK_CORNERS := ss ff
HANDOFF_CHECK_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDC_TOLERANCE := 1.0
HANDOFF_PORT_TOLERANCE := 3.0
# the specification's on-chip variation, as a share of each delay
HANDOFF_DERATE := 0.05

define handoff_check_level
$(HANDOFF_CHECK)/$(1)_%_project.txt: $(HANDOFF_FINAL_$(1)) $(HANDOFF_SOURCE)/constraints/$(1).sdc \
  $(HANDOFF_DIR)/slack.tcl $(HANDOFF_DIR)/port_slack.tcl $(HANDOFF_DIR)/load.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_MACROS_$(1))))
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$$(lastword $$(subst _, ,$$*))) SIGNOFF_MODE=$$(firstword $$(subst _, ,$$*)) \
	  CHECK_READ=project CHECK_PORTS=1 CHECK_DERATE=$(HANDOFF_DERATE) CHECK_SDC=$(HANDOFF_SOURCE)/constraints/$(1).sdc CHECK_OUT=$$@ \
	  $$(call handoff_run,slack.tcl,$$(@:.txt=.log))

$(HANDOFF_CHECK)/$(1)_%_handoff.txt: $(HANDOFF_OUT)/$(1)/$(1)_%.sdc $(HANDOFF_DIR)/slack.tcl $(HANDOFF_DIR)/load.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$$(lastword $$(subst _, ,$$*))) \
	  CHECK_READ=handoff CHECK_PORTS=0 CHECK_SDC=$$< CHECK_OUT=$$@ \
	  $$(call handoff_run,slack.tcl,$$(@:.txt=.log))

$(HANDOFF_CHECK)/$(1)_budgets.tcl: $(HANDOFF_SOURCE)/signoff/$(1).toml $(HANDOFF_DIR)/budgets.py
	mkdir -p $$(@D)
	python3 $(HANDOFF_DIR)/budgets.py $$< $(HANDOFF_SOURCE) > $$@

$(HANDOFF_CHECK)/$(1)_%_view.txt: $(HANDOFF_CHECK)/$(1)_%_project.txt $(HANDOFF_CHECK)/$(1)_budgets.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/ports.tcl $(HANDOFF_DIR)/port_slack.tcl
	HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) HANDOFF_VT="$(HANDOFF_VT_$(1))" \
	  HANDOFF_LEVEL=$(1) CHECK_MODE=$$(firstword $$(subst _, ,$$*)) CHECK_DERATE=$(HANDOFF_DERATE) \
	  CHECK_VIEW=$(HANDOFF_OUT)/$(1)/$(1)_$$(lastword $$(subst _, ,$$*)).lib CHECK_DATABASE=$$< \
	  CHECK_BUDGETS=$(HANDOFF_CHECK)/$(1)_budgets.tcl CHECK_OUT=$$@ \
	  $$(call handoff_run,ports.tcl,$$(@:.txt=.log))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_level,$(level))))

# sign-off's reports of the same build, whose port figures are listed beside the views'
HANDOFF_SIGNOFF ?= $(HANDOFF_FROM)/signoff

HANDOFF_CHECK_RESULTS := $(foreach case,$(HANDOFF_CHECK_CASES),$(addprefix $(HANDOFF_CHECK)/$(case)_,project.txt handoff.txt view.txt))
handoff-check: $(HANDOFF_CHECK_RESULTS) $(HANDOFF_DIR)/compare.tcl
	@status=0; \
	tclsh $(HANDOFF_DIR)/compare.tcl sdc $(HANDOFF_CHECK) $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_CHECK_CASES) \
	  > $(HANDOFF_CHECK)/sdc.txt || status=1; \
	tclsh $(HANDOFF_DIR)/compare.tcl ports $(HANDOFF_CHECK) $(HANDOFF_PORT_TOLERANCE) $(HANDOFF_CHECK_CASES) \
	  > $(HANDOFF_CHECK)/ports.txt || status=1; \
	tclsh $(HANDOFF_DIR)/compare.tcl signoff $(HANDOFF_CHECK) $(HANDOFF_SIGNOFF) $(HANDOFF_CHECK_CASES) \
	  > $(HANDOFF_CHECK)/signoff.txt || status=1; \
	cat $(HANDOFF_CHECK)/sdc.txt $(HANDOFF_CHECK)/ports.txt $(HANDOFF_CHECK)/signoff.txt; \
	exit $$status

# bad inputs, each of which the check must fail: the partition's constraints
# with another core_clk period, and its fast view handed off as the slow one
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff-check-selftest: $(HANDOFF_CHECK)/mcr_part_func_ss_project.txt $(HANDOFF_CHECK)/mcr_part_budgets.tcl \
  $(HANDOFF_OUT)/mcr_part/mcr_part_func_ss.sdc $(HANDOFF_OUT)/mcr_part/mcr_part_ff.lib
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	sed 's/^create_clock -name core_clk -period 1111.0000 /create_clock -name core_clk -period 1100.0000 /' \
	  $(HANDOFF_OUT)/mcr_part/mcr_part_func_ss.sdc > $(HANDOFF_SELFTEST)/mcr_part_func_ss.sdc
	! cmp -s $(HANDOFF_SELFTEST)/mcr_part_func_ss.sdc $(HANDOFF_OUT)/mcr_part/mcr_part_func_ss.sdc
	cp $(HANDOFF_CHECK)/mcr_part_func_ss_project.txt $(HANDOFF_SELFTEST)/
	$(call handoff_session,mcr_part,ss) CHECK_READ=handoff CHECK_PORTS=0 CHECK_SDC=$(HANDOFF_SELFTEST)/mcr_part_func_ss.sdc \
	  CHECK_OUT=$(HANDOFF_SELFTEST)/mcr_part_func_ss_handoff.txt \
	  $(call handoff_run,slack.tcl,$(HANDOFF_SELFTEST)/mcr_part_func_ss_handoff.log)
	HANDOFF_KIT=$(HANDOFF_KIT) HANDOFF_CORNER=ss HANDOFF_VT="$(HANDOFF_VT_mcr_part)" HANDOFF_LEVEL=mcr_part CHECK_MODE=func \
	  CHECK_DERATE=$(HANDOFF_DERATE) \
	  CHECK_VIEW=$(HANDOFF_OUT)/mcr_part/mcr_part_ff.lib CHECK_DATABASE=$(HANDOFF_SELFTEST)/mcr_part_func_ss_project.txt \
	  CHECK_BUDGETS=$(HANDOFF_CHECK)/mcr_part_budgets.tcl CHECK_OUT=$(HANDOFF_SELFTEST)/mcr_part_func_ss_view.txt \
	  $(call handoff_run,ports.tcl,$(HANDOFF_SELFTEST)/mcr_part_func_ss_view.log)
	@for part in sdc ports; do \
	  tolerance=$$(test $$part = sdc && echo $(HANDOFF_SDC_TOLERANCE) || echo $(HANDOFF_PORT_TOLERANCE)); \
	  if tclsh $(HANDOFF_DIR)/compare.tcl $$part $(HANDOFF_SELFTEST) $$tolerance mcr_part_func_ss > $(HANDOFF_SELFTEST)/$$part.txt; then \
	    cat $(HANDOFF_SELFTEST)/$$part.txt; echo "handoff-check-selftest: the $$part comparison passed a bad input"; exit 1; \
	  fi; \
	  echo "handoff-check-selftest: the $$part comparison failed as expected: $$(tail -n 1 $(HANDOFF_SELFTEST)/$$part.txt)"; \
	done
