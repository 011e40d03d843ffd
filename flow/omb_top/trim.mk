# TOP TRIM
# The last setup, slew and hold misses of the top's ECO stage, mended by threshold-voltage swaps on
# its routed database in a flow variant of its own, as for the slice: speed.tcl swaps to a faster
# threshold voltage for setup and slew and writes 5_route.odb, and flow/common/trim.tcl then swaps
# to a slower one for hold in a session of its own. Both time the database with sign-off's SDC and
# the SPEF of sign-off's run on the ECO stage's database (make top-signoff-eco). No wire changes,
# so that SPEF stays exact. The ECO stage's variant is only read.
TOP_TRIM_SIGNOFF ?= $(CURDIR)/build/signoff/omb_top_ecot
TOP_TRIM_RESULTS = $(TOP_ECO_WORK)/results/asap7/omb_top/trim
# Setup slack in ps that each endpoint is brought to where a swap can, the hold slack in ps that a
# cell swapped for setup keeps, the slew limit in ps, the SLVT share at which swaps to SLVT stop
# (the specification allows 35% of the cells), and the hold trim's margins and rounds as for the
# slice.
TOP_TRIM_SETUP_TARGET ?= 2
TOP_TRIM_HOLD_FLOOR ?= 2
TOP_TRIM_MAX_SLEW ?= 320
TOP_TRIM_SLVT_SHARE ?= 0.34
TOP_TRIM_HOLD_MARGIN ?= 2
TOP_TRIM_SETUP_MARGIN ?= 10
TOP_TRIM_ROUNDS ?= 5

TOP_ORFS_TRIM = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_WORK) \
  FLOW_VARIANT=trim NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLICE_VIEWS=$(SLICE_VIEWS)

$(TOP_ECO_STAMPS)/trim.sha: FORCE
	@mkdir -p $(@D)
	@{ cat $(TOP_ECO_STAMPS)/eco.sha; sha256sum $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TRIM_SIGNOFF)/parasitics/SS.spef \
	  $(TOP_TRIM_SIGNOFF)/parasitics/FF.spef constraints/omb_top_func.sdc $(TOP_FLOW_DIR)/speed.tcl \
	  $(CURDIR)/flow/common/trim.tcl $(CURDIR)/flow/common/vt_swap.tcl $(TOP_FLOW_DIR)/trim.mk | cut -d' ' -f1; \
	  echo $(TOP_CORES) $(TOP_TRIM_SETUP_TARGET) $(TOP_TRIM_HOLD_FLOOR) $(TOP_TRIM_MAX_SLEW) $(TOP_TRIM_SLVT_SHARE) \
	  $(TOP_TRIM_HOLD_MARGIN) $(TOP_TRIM_SETUP_MARGIN) $(TOP_TRIM_ROUNDS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top trim: inputs changed"; fi

# The ECO stage's database, timed by sign-off for the trim (timing groups only).
.PHONY: top-signoff-eco top-trim
top-signoff-eco: $(TOP_ECO_STAMPS)/eco.done
	signoff run signoff/omb_top.toml -D stage=eco --only timing -j $(TOP_CORES) -D slice=$(SLICE_VIEWS) \
	  --out $(TOP_TRIM_SIGNOFF)

# Sign-off's extraction serves only if that run read this very database.
$(TOP_ECO_STAMPS)/trim.done: $(TOP_ECO_STAMPS)/trim.sha $(TOP_ECO_STAMPS)/eco.done
	@cmp -s $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TRIM_SIGNOFF)/layout/final.odb || \
	  { echo "top trim: $(TOP_TRIM_SIGNOFF) did not sign $(TOP_ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(TOP_TRIM_RESULTS)
	mkdir -p $(TOP_TRIM_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_TRIM_RESULTS)/5_route_base.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_TRIM_RESULTS)/5_route.sdc
	echo '# The constraints come from TRIM_SDC once the parasitics are read (speed.tcl, trim.tcl).' > $(TOP_TRIM_RESULTS)/trim.sdc
	$(TOP_ORFS_TRIM) run RUN_SCRIPT=$(TOP_FLOW_DIR)/speed.tcl RUN_LOG_NAME_STEM=6_0_speed \
	  TRIM_PARASITICS=$(TOP_TRIM_SIGNOFF)/parasitics TRIM_SDC=$(CURDIR)/constraints/omb_top_func.sdc \
	  TRIM_SETUP_TARGET=$(TOP_TRIM_SETUP_TARGET) TRIM_HOLD_FLOOR=$(TOP_TRIM_HOLD_FLOOR) \
	  TRIM_MAX_SLEW=$(TOP_TRIM_MAX_SLEW) TRIM_SLVT_SHARE=$(TOP_TRIM_SLVT_SHARE) TRIM_ROUNDS=$(TOP_TRIM_ROUNDS)
	$(TOP_ORFS_TRIM) run RUN_SCRIPT=$(CURDIR)/flow/common/trim.tcl RUN_LOG_NAME_STEM=6_0_trim \
	  TRIM_PARASITICS=$(TOP_TRIM_SIGNOFF)/parasitics TRIM_SDC=$(CURDIR)/constraints/omb_top_func.sdc \
	  TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN) TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) TRIM_ROUNDS=$(TOP_TRIM_ROUNDS)
	$(TOP_ORFS_TRIM) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $< $@

top-trim: $(TOP_ECO_STAMPS)/trim.done
