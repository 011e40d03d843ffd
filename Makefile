FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# The platform's list, and DFFHQx4, which yosys would take for every flop and which has no scan twin.
# The platform sets the list itself, so it goes on ORFS's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-early \
  slice-signoff slice-signoff-base slice-picture slice-views handoff FORCE
all: slice-place

# SLICE
SLICE_WORK ?= $(CURDIR)/build/flow/omb_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/omb_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_CONFIG := flow/omb_slice/config.mk
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/omb_slice.json"))["files"]))')

ORFS_SLICE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(abspath $(SLICE_RTL))'

# STAGE STAMPS
# A stage's .sha holds the hashes of its inputs and the stage before it, and is rewritten only when
# they change. Stages follow the dates of these files, so a fresh checkout over an old build redoes
# only what its content changed. A stage reads config.mk up to the next stage's section.
HASH_synth = sha256sum $(SLICE_RTL) constraints/omb_slice_func.sdc; \
  sed '/^\# FLOORPLAN$$/,$$d' $(SLICE_CONFIG) | sha256sum; yosys -V
HASH_floorplan = cat $(SLICE_STAMPS)/synth.sha; \
  sha256sum flow/omb_slice/floorplan.tcl flow/omb_slice/pins.tcl flow/omb_slice/pdn.tcl flow/common/scan.tcl; \
  sed '/^\# PLACEMENT$$/,$$d' $(SLICE_CONFIG) | sha256sum; openroad -version
HASH_place = cat $(SLICE_STAMPS)/floorplan.sha; \
  sha256sum flow/omb_slice/place.tcl flow/omb_slice/resize.tcl flow/common/scan.tcl; \
  sed '/^\# CLOCK TREE$$/,$$d' $(SLICE_CONFIG) | sha256sum
HASH_cts = cat $(SLICE_STAMPS)/place.sha; \
  sha256sum flow/omb_slice/cts.tcl flow/omb_slice/cts_repair.tcl flow/omb_slice/restitch.tcl flow/omb_slice/repair.tcl \
    flow/common/useful_skew.tcl \
    constraints/omb_slice_func.sdc; \
  sed '/^\# GLOBAL ROUTE$$/,$$d' $(SLICE_CONFIG) | sha256sum
HASH_grt = cat $(SLICE_STAMPS)/cts.sha; sha256sum flow/omb_slice/global_route.tcl flow/omb_slice/repair.tcl; sed '/^\# FINISHING$$/,$$d' $(SLICE_CONFIG) | sha256sum
HASH_route = cat $(SLICE_STAMPS)/grt.sha
HASH_final = cat $(SLICE_STAMPS)/route.sha; sha256sum $(SLICE_CONFIG) flow/omb_slice/regfile_pads.tcl

$(SLICE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ $(HASH_$*); echo '$(DONT_USE_CELLS) $(NUM_CORES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(SLICE_STAMPS)/floorplan.sha: $(SLICE_STAMPS)/synth.sha
$(SLICE_STAMPS)/place.sha: $(SLICE_STAMPS)/floorplan.sha
$(SLICE_STAMPS)/cts.sha: $(SLICE_STAMPS)/place.sha
$(SLICE_STAMPS)/grt.sha: $(SLICE_STAMPS)/cts.sha
$(SLICE_STAMPS)/route.sha: $(SLICE_STAMPS)/grt.sha
$(SLICE_STAMPS)/final.sha: $(SLICE_STAMPS)/route.sha

# SLICE STAGES
$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.sha
	$(ORFS_SLICE) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.sha $(SLICE_STAMPS)/synth.done
	$(ORFS_SLICE) do-floorplan
	cp $< $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.sha $(SLICE_STAMPS)/floorplan.done
	$(ORFS_SLICE) do-place
	cp $< $@

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.sha $(SLICE_STAMPS)/place.done
	$(ORFS_SLICE) do-cts
	cp $< $@

# Global routing stands alone, so that its overflow and slack are judged before detailed routing.
$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/grt.sha $(SLICE_STAMPS)/cts.done
	$(ORFS_SLICE) do-5_1_grt
	cp $< $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/route.sha $(SLICE_STAMPS)/grt.done
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/final.sha $(SLICE_STAMPS)/route.done
	$(ORFS_SLICE) do-finish do-gds
	cp $< $@

slice-synth: $(SLICE_STAMPS)/synth.done
slice-floorplan: $(SLICE_STAMPS)/floorplan.done
slice-place: $(SLICE_STAMPS)/place.done
slice-cts: $(SLICE_STAMPS)/cts.done
slice-grt: $(SLICE_STAMPS)/grt.done
slice-route: $(SLICE_STAMPS)/route.done
slice-final: $(SLICE_STAMPS)/final.done

slice-early: $(SLICE_STAMPS)/place.done
	signoff run signoff/omb_slice.toml -j $(NUM_CORES) \
	  --early build/flow/omb_slice/results/asap7/omb_slice/base/3_place.odb \
	  --out build/signoff-early/omb_slice

# SLICE SIGN-OFF
# The routed database is timed first (stage = base, timing groups only): that run's extraction is
# the ECO stage's input, and its verdict is not the slice's. The ECO stage's database is timed in
# the same way for the hold trim (slice-signoff-eco, flow/omb_slice/trim.mk). The hand-off database
# is the trim's, which the same configuration signs in full.
slice-signoff-base: $(SLICE_STAMPS)/final.done
	signoff run signoff/omb_slice.toml -D stage=base --only timing -j $(NUM_CORES) --out build/signoff/omb_slice

slice-signoff: $(SLICE_STAMPS)/trim.done
	signoff run signoff/omb_slice.toml -j $(NUM_CORES) --out build/signoff/omb_slice_trim

# SLICE VIEWS AND PICTURE
# Abstract and Liberty for the top, and the layout picture, from the database of the stage named by
# SLICE_VIEWS_FROM (place, cts, final, eco for the ECO stage's or trim for the hold trim's) as it
# stands. Each corner is written in a session of its own.
SLICE_VIEWS_FROM ?= place
SLICE_VIEW_STEM_place := 3_place
SLICE_VIEW_STEM_cts := 4_cts
SLICE_VIEW_STEM_final := 6_final
SLICE_VIEW_STEM_eco := 6_final
SLICE_VIEW_STEM_trim := 6_final
SLICE_VIEW_VARIANT := $(if $(filter eco trim,$(SLICE_VIEWS_FROM)),$(SLICE_VIEWS_FROM),base)
SLICE_VIEW_RESULTS := $(SLICE_WORK)/results/asap7/omb_slice/$(SLICE_VIEW_VARIANT)
SLICE_PICTURE_place := placed
SLICE_PICTURE_cts := tree
SLICE_PICTURE_final := routed
SLICE_PICTURE_eco := eco
SLICE_PICTURE_trim := trim

slice-picture: $(SLICE_VIEW_RESULTS)/$(SLICE_VIEW_STEM_$(SLICE_VIEWS_FROM)).odb
	PICTURE_ODB=$< PICTURE_BOXES=$(SLICE_WORK)/$(SLICE_PICTURE_$(SLICE_VIEWS_FROM)).boxes \
	  openroad -no_init -no_splash -exit -threads 1 flow/common/picture.tcl
	klayout -zz -rd boxes=$(SLICE_WORK)/$(SLICE_PICTURE_$(SLICE_VIEWS_FROM)).boxes \
	  -rd picture=$(SLICE_WORK)/omb_slice_$(SLICE_PICTURE_$(SLICE_VIEWS_FROM)).png \
	  -rd width=1100 -rd height=800 -r flow/common/picture.py

slice-views: $(SLICE_VIEW_RESULTS)/$(SLICE_VIEW_STEM_$(SLICE_VIEWS_FROM)).odb
	set -e; for corner in slow fast typ; do \
	  $(ORFS_SLICE) FLOW_VARIANT=$(SLICE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/omb_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEWS_SOURCE=$(SLICE_VIEW_STEM_$(SLICE_VIEWS_FROM)) VIEWS_SDC=$(CURDIR)/constraints/omb_slice_func.sdc; \
	done

include flow/omb_slice/eco.mk
include flow/omb_slice/trim.mk
include flow/omb_top/omb_top.mk
include ci.mk
include checks.mk
include handoff.mk

# WHOLE SIGN-OFF
# Both levels from the sources to GDS, the slice's final views for the top, the sign-off command on
# each level and the project's own checks. It takes hours and runs outside CI. The runs and checks
# go on after a failure so that every miss is known.
.PHONY: signoff

# Each level: the routed database, its timing run for the ECO stage's parasitics (whose verdict
# is not the level's and does not stop the build), the ECO stage, and the whole sign-off of the
# hand-off database: at the slice the hold trim on the ECO stage's database (after the ECO stage's
# own timing run), at the top the ECO stage's. The top is built on the views of the slice's trim.
signoff:
	$(MAKE) slice-final
	-$(MAKE) slice-signoff-base
	$(MAKE) slice-eco
	-$(MAKE) slice-signoff-eco
	$(MAKE) slice-trim
	$(MAKE) slice-views SLICE_VIEWS_FROM=trim
	$(MAKE) top-views
	$(MAKE) top-final
	-$(MAKE) top-signoff-base
	$(MAKE) top-eco
	$(MAKE) -k slice-signoff top-signoff checks
