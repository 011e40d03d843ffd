# HAND-OFF VIEWS
# Each level's views come from the database that `make signoff` signs and from that sign-off run's
# extraction of it, and from nothing else. The slice's database is the hold trim's when
# HANDOFF_SLICE_STAGE is trim, and the top's is its ECO stage's with HANDOFF_TOP_STAGE (which follows
# TOP_SIGNOFF_STAGE in flow/omb_top/eco.mk). A run named here must stand in runs/runs.csv, which
# gives the manifest its commit.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORES := 2

HANDOFF_SLICE_STAGE ?= trim
HANDOFF_SLICE_RESULTS_final := $(SLICE_RESULTS)
HANDOFF_SLICE_RESULTS_eco := $(SLICE_ECO_RESULTS)
HANDOFF_SLICE_RESULTS_trim := $(SLICE_TRIM_RESULTS)
HANDOFF_SLICE_RESULTS ?= $(HANDOFF_SLICE_RESULTS_$(HANDOFF_SLICE_STAGE))
HANDOFF_SLICE_STAMP ?= $(SLICE_STAMPS)/$(HANDOFF_SLICE_STAGE).done
HANDOFF_SLICE_SIGNOFF_final := build/signoff/omb_slice
HANDOFF_SLICE_SIGNOFF_eco := build/signoff/omb_slice_eco
HANDOFF_SLICE_SIGNOFF_trim := build/signoff/omb_slice_trim
HANDOFF_SLICE_SIGNOFF ?= $(HANDOFF_SLICE_SIGNOFF_$(HANDOFF_SLICE_STAGE))
HANDOFF_SLICE_RUN ?= slice-trim-16

HANDOFF_TOP_STAGE ?= $(TOP_SIGNOFF_STAGE)
HANDOFF_TOP_RESULTS_final := $(TOP_RESULTS)
HANDOFF_TOP_RESULTS_eco := $(TOP_ECO_RESULTS)
HANDOFF_TOP_RESULTS ?= $(HANDOFF_TOP_RESULTS_$(HANDOFF_TOP_STAGE))
HANDOFF_TOP_STAMP_final = $(TOP_STAMPS)/final.done
HANDOFF_TOP_STAMP_eco = $(TOP_ECO_STAMPS)/eco.done
HANDOFF_TOP_STAMP ?= $(HANDOFF_TOP_STAMP_$(HANDOFF_TOP_STAGE))
HANDOFF_TOP_SIGNOFF_final := build/signoff/omb_top
HANDOFF_TOP_SIGNOFF_eco := build/signoff/omb_top_eco
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_TOP_SIGNOFF_$(HANDOFF_TOP_STAGE))
HANDOFF_TOP_RUN ?= top-eco-31

HANDOFF_SLICE_DB := $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_TOP_DB := $(HANDOFF_TOP_RESULTS)/6_final.odb

# The kit's extraction rules hold one density model, so sign-off's SS and FF files are one
# extraction. They are shipped as the max and min RC files all the same, each beside its corner.
HANDOFF_CORNERS := slow:SS typ:TT fast:FF

HANDOFF_ORFS_SLICE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
  NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_FILES='$(abspath $(SLICE_RTL))'
HANDOFF_ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  NUM_CORES=$(HANDOFF_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(CURDIR)/$(HANDOFF)/omb_slice

# Sign-off's extraction is used only when that run read the very database handed off.
handoff_signed = cmp -s $(1) $(2)/layout/final.odb || \
  { echo "handoff: $(2) did not sign $(1) (run its sign-off first)"; exit 1; }

# Each corner runs in a session and a results folder of its own, which links the database as
# 6_final and sign-off's extraction for the corner as its SPEF.
handoff_results = $(HANDOFF_WORK)/$(1)_$(2)/results/asap7/$(1)/base

.PHONY: handoff handoff-slice handoff-top check-handoff selftest-handoff

handoff: $(HANDOFF)/manifest.txt

# SLICE
# The slice reuses its own view script (flow/omb_slice/views.tcl), which opens the band's M6 in
# the slow session's abstract and writes the registers' mean clock insertion, which the top's tree
# reads beside the views.
$(HANDOFF)/omb_slice/omb_slice.lef: $(HANDOFF_SLICE_DB) flow/omb_slice/views.tcl \
    flow/common/handoff_netlist.tcl constraints/omb_slice_func.sdc constraints/omb_slice_shift.sdc
	@$(call handoff_signed,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_SIGNOFF))
	rm -rf $(@D) $(HANDOFF_WORK)/omb_slice_*
	mkdir -p $(@D)
	set -e; for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  results=$(call handoff_results,omb_slice,$$corner); \
	  mkdir -p $$results; \
	  ln -s $(abspath $(HANDOFF_SLICE_DB)) $$results/6_final.odb; \
	  ln -s $(abspath $(HANDOFF_SLICE_SIGNOFF))/parasitics/$$rc.spef $$results/6_final.spef; \
	  $(HANDOFF_ORFS_SLICE) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/omb_slice_$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/omb_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEWS_SOURCE=6_final VIEWS_SDC=$(CURDIR)/constraints/omb_slice_func.sdc \
	    > $(HANDOFF_WORK)/omb_slice_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/omb_slice_$$corner.log; exit 1; }; \
	  cp $$results/omb_slice_$$corner.lib $(@D)/; \
	done
	HANDOFF_ODB=$(HANDOFF_SLICE_DB) HANDOFF_NETLIST=$(@D)/omb_slice.v \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/handoff_netlist.tcl > $(HANDOFF_WORK)/omb_slice_netlist.log 2>&1
	cp $(HANDOFF_SLICE_RESULTS)/6_final.gds $(@D)/omb_slice.gds
	cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef $(@D)/omb_slice_max.spef
	cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/FF.spef $(@D)/omb_slice_min.spef
	cp constraints/omb_slice_func.sdc constraints/omb_slice_shift.sdc $(@D)/
	cp $(call handoff_results,omb_slice,slow)/omb_slice_clock_insertion.txt $(@D)/
	cp $(call handoff_results,omb_slice,slow)/omb_slice.lef $@

# TOP
# The top's timing models see each slice through the slice's own hand-off Liberty.
$(HANDOFF)/omb_top/omb_top.lef: $(HANDOFF_TOP_DB) $(HANDOFF)/omb_slice/omb_slice.lef \
    flow/common/handoff_views.tcl flow/common/handoff_netlist.tcl constraints/omb_top_func.sdc constraints/omb_top_shift.sdc
	@$(call handoff_signed,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SIGNOFF))
	rm -rf $(@D) $(HANDOFF_WORK)/omb_top_*
	mkdir -p $(@D)
	set -e; for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  results=$(call handoff_results,omb_top,$$corner); \
	  mkdir -p $$results; \
	  ln -s $(abspath $(HANDOFF_TOP_DB)) $$results/6_final.odb; \
	  ln -s $(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics/$$rc.spef $$results/6_final.spef; \
	  $(HANDOFF_ORFS_TOP) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/omb_top_$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SLICE_VIEWS)/omb_slice_typ.lib' \
	    VIEWS_SDC=$(CURDIR)/constraints/omb_top_func.sdc \
	    > $(HANDOFF_WORK)/omb_top_$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/omb_top_$$corner.log; exit 1; }; \
	  cp $$results/omb_top_$$corner.lib $(@D)/; \
	done
	HANDOFF_ODB=$(HANDOFF_TOP_DB) HANDOFF_NETLIST=$(@D)/omb_top.v \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/handoff_netlist.tcl > $(HANDOFF_WORK)/omb_top_netlist.log 2>&1
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(@D)/omb_top.gds
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef $(@D)/omb_top_max.spef
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef $(@D)/omb_top_min.spef
	cp constraints/omb_top_func.sdc constraints/omb_top_shift.sdc $(@D)/
	cp $(call handoff_results,omb_top,slow)/omb_top.lef $@

handoff-slice: $(HANDOFF)/omb_slice/omb_slice.lef
handoff-top: $(HANDOFF)/omb_top/omb_top.lef

# MANIFEST
$(HANDOFF)/manifest.txt: $(HANDOFF)/omb_slice/omb_slice.lef $(HANDOFF)/omb_top/omb_top.lef scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $@ \
	  --level omb_slice $(HANDOFF)/omb_slice $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_STAMP) $(HANDOFF_SLICE_RUN) $(HANDOFF_SLICE_SIGNOFF) \
	  --level omb_top $(HANDOFF)/omb_top $(HANDOFF_TOP_DB) $(HANDOFF_TOP_STAMP) $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_SIGNOFF)

# READ-BACK
HANDOFF_LIBS = SLOW_LIBS="$(call flow_list,WC_NLDM_LIB_FILES) $(call flow_list,ADDITIONAL_LIBS)" \
  TYP_LIBS="$(call flow_list,TC_NLDM_LIB_FILES) $(call flow_list,ADDITIONAL_LIBS)" \
  FAST_LIBS="$(call flow_list,BC_NLDM_LIB_FILES) $(call flow_list,ADDITIONAL_LIBS)" \
  LEFS="$(call flow_list,TECH_LEF) $(call flow_list,SC_LEF) $(call flow_list,ADDITIONAL_LEFS)"

check-handoff:
	$(HANDOFF_LIBS) scripts/check_handoff.sh $(HANDOFF)

selftest-handoff:
	$(HANDOFF_LIBS) tests/checks/run_handoff_selftest.sh $(HANDOFF)
