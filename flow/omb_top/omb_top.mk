TOP_WORK := $(CURDIR)/build/flow_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/omb_top/base
TOP_PLACED := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(CURDIR)/flow/omb_top/config.mk
TOP_EARLY := $(CURDIR)/build/signoff-early/omb_top
TOP_CORES := 4

# The platform's list, and DFFHQx4, which has no scan twin. The platform sets the list itself, so
# it goes on the flow's command line.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_VIEWS ?= $(CURDIR)/build/flow/omb_slice/results/asap7/omb_slice/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(SLICE_VIEWS)

top_flow_value = $$($(TOP_ORFS) -s print-$(1) | sed 's/^$(1): //')

.PHONY: top-synth top-floorplan top-place top-early top-stamps

# STAMPS
# A stage's .sha holds the hashes of its inputs and of the stage before it, and is rewritten only
# when they change, so a stage is redone on a change of content and not on a touched file. A stage
# reads config.mk up to the next stage's section.
TOP_HASH_synth = sed '/^\# FLOORPLAN$$/,$$d' $(TOP_CONFIG) | sha256sum; sha256sum $(call top_flow_value,VERILOG_FILES) $(call top_flow_value,SDC_FILE) \
  $(call top_flow_value,ADDITIONAL_LIBS); yosys -V
TOP_HASH_floorplan = cat $(TOP_STAMPS)/synth.sha; sed '/^\# PLACEMENT$$/,$$d' $(TOP_CONFIG) | sha256sum; sha256sum $(call top_flow_value,PRE_FLOORPLAN_TCL) \
  $(call top_flow_value,FOOTPRINT_TCL) $(call top_flow_value,PDN_TCL) $(call top_flow_value,ADDITIONAL_LEFS); openroad -version
TOP_HASH_place = cat $(TOP_STAMPS)/floorplan.sha; sha256sum $(TOP_CONFIG) $(call top_flow_value,SLOW_LIB_FILES) \
  $(call top_flow_value,FAST_LIB_FILES)

top-stamps:
	@mkdir -p $(TOP_STAMPS)
	@set -e; for stage in synth floorplan place; do \
	  case $$stage in \
	    synth) { $(TOP_HASH_synth); echo '$(DONT_USE_CELLS) $(TOP_CORES)'; } ;; \
	    floorplan) { $(TOP_HASH_floorplan); } ;; \
	    place) { $(TOP_HASH_place); } ;; \
	  esac > $(TOP_STAMPS)/$$stage.new; \
	  if cmp -s $(TOP_STAMPS)/$$stage.new $(TOP_STAMPS)/$$stage.sha; then rm $(TOP_STAMPS)/$$stage.new; \
	  else mv $(TOP_STAMPS)/$$stage.new $(TOP_STAMPS)/$$stage.sha; echo "top $$stage: inputs changed"; fi; \
	done

$(TOP_STAMPS)/synth.sha $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/place.sha: top-stamps ;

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
	cp $< $@

top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done

# EARLY SIGN-OFF
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/omb_top.toml -j $(TOP_CORES) -D slice=$(SLICE_VIEWS) --early $(TOP_PLACED) --out $(TOP_EARLY)
