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

.PHONY: handoff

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
