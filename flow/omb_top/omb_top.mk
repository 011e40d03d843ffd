TOP_WORK := $(CURDIR)/build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/omb_top/base
TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(CURDIR)/flow/omb_top/config.mk
TOP_FLOW_DIR := $(CURDIR)/flow/omb_top
TOP_EARLY := $(CURDIR)/build/signoff-early/omb_top
# Twelve threads: the top's detailed route is the longest step of the build (3 h 46 min at seven
# threads in run 26b), and three of the machine's fifteen are left to a slice sign-off beside it.
TOP_CORES := 12

# The platform's list, and DFFHQx4, which has no scan twin. The platform sets the list itself, so
# it goes on the flow's command line.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The top reads its own copy of the slice views, taken by top-views, so that a slice run under way
# changes nothing here until the copy is taken again.
# The slice that is signed: its hold trim's database and views.
SLICE_SOURCE ?= $(SLICE_TRIM_RESULTS)
SLICE_VIEWS ?= $(TOP_WORK)/slice_views
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(SLICE_VIEWS)

top_flow_value = $$($(TOP_ORFS) -s print-$(1) | sed 's/^$(1): //')
top_config_until = sed '/^\# $(1)$$/,$$d' $(TOP_CONFIG) | sha256sum

TOP_STAGES := synth floorplan place cts grt route final
.PHONY: top-bumps top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-early top-picture

# STAMPS
# A stage's .sha holds the hashes of its inputs and of the stage before it, and is rewritten only
# when they change, so a stage is redone on a change of content and not on a touched file. A stage
# reads config.mk up to the next stage's section.
TOP_HASH_synth = $(call top_config_until,FLOORPLAN); sha256sum $(call top_flow_value,VERILOG_FILES) \
  $(call top_flow_value,SDC_FILE) $(call top_flow_value,ADDITIONAL_LIBS); yosys -V; echo '$(DONT_USE_CELLS) $(TOP_CORES)'
TOP_HASH_floorplan = cat $(TOP_STAMPS)/synth.sha; $(call top_config_until,PLACEMENT); \
  sha256sum $(call top_flow_value,PRE_FLOORPLAN_TCL) $(call top_flow_value,FOOTPRINT_TCL) \
  $(call top_flow_value,POST_FLOORPLAN_TCL) $(CURDIR)/flow/common/scan.tcl $(call top_flow_value,PDN_TCL) \
  $(call top_flow_value,ADDITIONAL_LEFS); openroad -version
TOP_HASH_place = cat $(TOP_STAMPS)/floorplan.sha; $(call top_config_until,CLOCK TREE); \
  sha256sum $(call top_flow_value,PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(call top_flow_value,POST_GLOBAL_PLACE_TCL) $(call top_flow_value,SLOW_LIB_FILES) \
  $(call top_flow_value,FAST_LIB_FILES)
TOP_HASH_cts = cat $(TOP_STAMPS)/place.sha; $(call top_config_until,GLOBAL ROUTE); \
  sha256sum $(call top_flow_value,PRE_CTS_TCL) $(call top_flow_value,POST_CTS_TCL) $(call top_flow_value,TOP_SDC) \
  $(TOP_FLOW_DIR)/restitch.tcl $(CURDIR)/flow/common/useful_skew.tcl $(CURDIR)/flow/common/clock_tap.tcl $(call top_flow_value,TOP_SLICE_INSERTION)
TOP_HASH_grt = cat $(TOP_STAMPS)/cts.sha; $(call top_config_until,DETAILED ROUTE); sha256sum $(call top_flow_value,PRE_GLOBAL_ROUTE_TCL)
TOP_HASH_route = cat $(TOP_STAMPS)/grt.sha; $(call top_config_until,FINAL)
TOP_HASH_final = cat $(TOP_STAMPS)/route.sha; sha256sum $(TOP_CONFIG) $(call top_flow_value,PRE_FINAL_REPORT_TCL) \
  $(call top_flow_value,ADDITIONAL_GDS)

$(TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ $(TOP_HASH_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top $*: inputs changed"; fi

$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.sha
$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha
$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha
$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/cts.sha
$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/grt.sha
$(TOP_STAMPS)/final.sha: $(TOP_STAMPS)/route.sha

# SLICE VIEWS
top-views:
	python3 flow/omb_top/clock_pin_views.py $(SLICE_SOURCE) $(SLICE_VIEWS)

# STAGES
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $< $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	cp $< $@

# Placement ends with the flow's setup repair on the placed cells, since the stock placement stage
# repairs only slew and load.
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	$(TOP_ORFS) do-3_6_place_repair_timing
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	cp $< $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	cp $< $@

# Global routing is judged on its own database before the detailed router runs.
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	cp $< $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha $(TOP_STAMPS)/route.done
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish do-gds
	cp $< $@

$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(TOP_STAMPS)/$(stage).done))

# EARLY SIGN-OFF
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/omb_top.toml -j $(TOP_CORES) -D slice=$(SLICE_VIEWS) --early $(TOP_PLACED) --out $(TOP_EARLY)

# SUPPLY BUMPS
# Prints the feed points that signoff/omb_top.toml holds under [power].
top-bumps: $(TOP_STAMPS)/floorplan.done
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit flow/omb_top/bumps.tcl

# PICTURES
# The placed database, or with TOP_PICTURE_STAGE = eco the ECO stage's routed one.
TOP_PICTURE_STAGE ?= place
TOP_PICTURE_ODB_place = $(TOP_PLACED)
TOP_PICTURE_ODB_eco = $(TOP_ECO_RESULTS)/6_final.odb
TOP_PICTURE_DONE_place = $(TOP_STAMPS)/place.done
TOP_PICTURE_DONE_eco = $(TOP_STAMPS)/eco.done
top-picture: $(TOP_PICTURE_DONE_$(TOP_PICTURE_STAGE))
	PICTURE_ODB=$(TOP_PICTURE_ODB_$(TOP_PICTURE_STAGE)) PICTURE_BOXES=$(TOP_WORK)/$(TOP_PICTURE_STAGE).boxes \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl
	klayout -zz -rd boxes=$(TOP_WORK)/$(TOP_PICTURE_STAGE).boxes -rd picture=$(TOP_WORK)/omb_top_$(TOP_PICTURE_STAGE).png \
	  -rd width=1100 -rd height=800 -r flow/common/picture.py
include $(TOP_FLOW_DIR)/eco.mk
include $(TOP_FLOW_DIR)/trim.mk
