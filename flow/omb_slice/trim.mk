# SLICE HOLD TRIM
# The last hold misses of the slice's ECO stage, mended by threshold-voltage swaps on its routed
# database (flow/common/trim.tcl) in a flow variant of its own, timed with sign-off's SDC and the
# SPEF of sign-off's run on the ECO stage's database (make slice-signoff-eco). No wire changes, so
# that SPEF stays exact. The ECO stage's variant is only read.
SLICE_TRIM_SIGNOFF ?= $(CURDIR)/build/signoff/omb_slice_eco
SLICE_TRIM_RESULTS := $(SLICE_WORK)/results/asap7/omb_slice/trim
SLICE_TRIM_CORES ?= 4
# Hold slack in ps that each endpoint is brought to where a swap can, the setup slack in ps that a
# swapped cell's outputs keep, and the rounds over the endpoints.
SLICE_TRIM_HOLD_MARGIN ?= 2
SLICE_TRIM_SETUP_MARGIN ?= 10
SLICE_TRIM_ROUNDS ?= 5

ORFS_SLICE_TRIM = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=trim NUM_CORES=$(SLICE_TRIM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(abspath $(SLICE_RTL))'

HASH_trim = cat $(SLICE_STAMPS)/eco.sha; sha256sum $(SLICE_ECO_RESULTS)/6_final.odb \
  $(SLICE_TRIM_SIGNOFF)/parasitics/SS.spef $(SLICE_TRIM_SIGNOFF)/parasitics/FF.spef \
  constraints/omb_slice_func.sdc flow/common/trim.tcl flow/common/vt_swap.tcl flow/omb_slice/trim.mk | cut -d' ' -f1; \
  echo $(SLICE_TRIM_CORES) $(SLICE_TRIM_HOLD_MARGIN) $(SLICE_TRIM_SETUP_MARGIN) $(SLICE_TRIM_ROUNDS)

# The ECO stage's database, timed by sign-off for the trim (timing groups only).
.PHONY: slice-signoff-eco slice-trim
slice-signoff-eco: $(SLICE_STAMPS)/eco.done
	signoff run signoff/omb_slice.toml -D stage=eco --only timing -j $(NUM_CORES) --out build/signoff/omb_slice_eco

$(SLICE_STAMPS)/trim.sha: $(SLICE_STAMPS)/eco.sha

# Sign-off's extraction serves only if that run read this very database.
$(SLICE_STAMPS)/trim.done: $(SLICE_STAMPS)/trim.sha $(SLICE_STAMPS)/eco.done
	@cmp -s $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_TRIM_SIGNOFF)/layout/final.odb || \
	  { echo "slice trim: $(SLICE_TRIM_SIGNOFF) did not sign $(SLICE_ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(SLICE_TRIM_RESULTS)
	mkdir -p $(SLICE_TRIM_RESULTS)
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_TRIM_RESULTS)/5_route.odb
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SLICE_TRIM_RESULTS)/5_route.sdc
	echo '# The constraints come from TRIM_SDC once the parasitics are read (trim.tcl).' > $(SLICE_TRIM_RESULTS)/trim.sdc
	$(ORFS_SLICE_TRIM) run RUN_SCRIPT=$(CURDIR)/flow/common/trim.tcl RUN_LOG_NAME_STEM=6_0_trim \
	  TRIM_PARASITICS=$(abspath $(SLICE_TRIM_SIGNOFF))/parasitics TRIM_SDC=$(CURDIR)/constraints/omb_slice_func.sdc \
	  TRIM_HOLD_MARGIN=$(SLICE_TRIM_HOLD_MARGIN) \
	  TRIM_SETUP_MARGIN=$(SLICE_TRIM_SETUP_MARGIN) TRIM_ROUNDS=$(SLICE_TRIM_ROUNDS)
	$(ORFS_SLICE_TRIM) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $< $@

slice-trim: $(SLICE_STAMPS)/trim.done
