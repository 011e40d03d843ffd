# TOP ECO
# A scripted repair on the routed top in a flow variant of its own, as for the slice. The routed
# database and its SDC are copied in as the variant's 5_route, eco.tcl reads them with sign-off's
# extraction of that database and writes 6_1_fill, and the stock final steps follow. The base
# variant is only read: the stage hashes the routed files rather than following the base stamps.
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/omb_top
TOP_ECO_WORK ?= $(TOP_WORK)
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/omb_top/eco
TOP_ECO_STAMPS = $(TOP_ECO_WORK)/stamps

# The hand-off database is the ECO stage's (TOP_SIGNOFF_STAGE = eco); final names the routed
# database before it, for a hand-off or sign-off of that one.
TOP_SIGNOFF_STAGE ?= eco

# The base route's marker nets, routed again by the repair, and its slew margin in percent.
TOP_ECO_DRC_REPORT ?= $(subst /results/,/reports/,$(TOP_ECO_SOURCE))/5_route_drc.rpt
TOP_ECO_SLEW_MARGIN ?= 10
# The kit's slew limit in ps (the Liberty default_max_transition), for the split of nets that
# repair_design leaves over it at a corner other than its own, and the setup margin that covers the
# repaired nets' missing parasitics (slice run 14's ECO stage: -15.5 ps estimated, -42.8 ps signed).
TOP_ECO_MAX_SLEW ?= 320
TOP_ECO_SETUP_MARGIN ?= 30
# Hold slack in ps that the repair aims at (eco.tcl).
TOP_ECO_HOLD_MARGIN ?= 5

TOP_ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_WORK) \
  FLOW_VARIANT=eco NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(SLICE_VIEWS)

$(TOP_ECO_STAMPS)/eco.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_SIGNOFF)/parasitics/SS.spef \
	  $(TOP_ECO_SIGNOFF)/parasitics/FF.spef $(TOP_ECO_DRC_REPORT) $(TOP_FLOW_DIR)/eco.tcl $(TOP_FLOW_DIR)/eco.mk $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/route_midpoint.tcl | cut -d' ' -f1; openroad -version; \
	  echo '$(DONT_USE_CELLS) $(TOP_CORES) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_MAX_SLEW) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top eco: inputs changed"; fi

# Sign-off's extraction serves only if that run read this very database.
$(TOP_ECO_STAMPS)/eco.done: $(TOP_ECO_STAMPS)/eco.sha
	@cmp -s $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_SIGNOFF)/layout/final.odb || \
	  { echo "top eco: $(TOP_ECO_SIGNOFF) did not sign $(TOP_ECO_SOURCE)/6_final.odb"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PARASITICS=$(abspath $(TOP_ECO_SIGNOFF))/parasitics ECO_DRC_REPORT=$(TOP_ECO_DRC_REPORT) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_MAX_SLEW=$(TOP_ECO_MAX_SLEW) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
	$(TOP_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $< $@

.PHONY: top-eco top-signoff top-signoff-base
top-eco: $(TOP_ECO_STAMPS)/eco.done

# The routed database is timed first (stage = base, timing groups only): that run's extraction is
# the ECO stage's input, and its verdict is not the top's. The ECO stage's database is signed in
# full by the same configuration.
top-signoff-base: $(TOP_STAMPS)/final.done
	signoff run signoff/omb_top.toml -D stage=base --only timing -j $(TOP_CORES) -D slice=$(SLICE_VIEWS) \
	  --out build/signoff/omb_top

top-signoff: $(TOP_ECO_STAMPS)/eco.done
	signoff run signoff/omb_top.toml -j $(TOP_CORES) -D slice=$(SLICE_VIEWS) --out build/signoff/omb_top_eco
