# DESIGN
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = omb_slice
export DESIGN_NICKNAME = omb_slice

# The root Makefile passes the list from the design file, or a stand-in, on the command line.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/omb_slice.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/omb_slice_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Flops and clock buffers take the first threshold. RVT stays loaded for the clock gate wrapper
# and the ports' driving cell.
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
# Synthesis maps at the slow corner. The later stages repair at both corners, each with the
# register file's only (typical) view, so its 50 ps hold requirement stands at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The RTL's packages and packed structs are read in full by slang, not by yosys's own reader.
export SYNTH_HDL_FRONTEND = slang

# The stock FAx1 and HAxp5 map gave slow carry chains on this kit. An empty map leaves adders
# to ABC, and -noabc keeps the generic pre-mapping out of its way.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Source paths stay out of the netlist, so that a checkout elsewhere gives the same file.
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# floorplan.tcl sizes the width from this and fixes the height itself.
export CORE_UTILIZATION = 52
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Rows start one micron from a macro, so that the bank registers sit at the macro pins.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# The slice routes on M1 to M6 and leaves M7 to the top.
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# The platform's value, set here because the channel estimate in floorplan.tcl reads it too.
export PLACE_DENSITY = 0.60

# Each repair after placement works on the worst tenth of the failing endpoints, which keeps it
# to minutes at this size.
export TNS_END_PERCENT = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl

# CLOCK TREE
# BUFx12 alone, with the tree's wires timed as M5 (cts.tcl). The register files join the register
# tree after it is built.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Timing repair waits for the port budgets, which count from the built tree (cts_repair.tcl).
# The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC := $(SDC_FILE)

# The register files' 50 ps hold comes from their typical view, which both corners load. Hold is
# repaired to 10 ps over it, for the difference between the flow's parasitics and sign-off's
# extraction.
export HOLD_SLACK_MARGIN = 10

# Register file inputs get this much more (cts_repair.tcl). Run 11 missed them by 1.5 ps after the
# 10 ps margin, and by 4.3 ps once the files had clock buffers of their own. The 10% derate
# reaches the files' delays but not their 50 ps check, which leaves 5 ps of the view's error open.
export SLICE_REGFILE_HOLD_MARGIN = 10

# Setup repair passes after the tree and after global route (repair.tcl).
export SLICE_REPAIR_ITERATIONS = 300

# Useful skew after the tree (cts_repair.tcl): rounds of delay buffers for registers that capture
# paths short of this margin in ps and launch paths with slack to spare, as the top's tree stage
# does with its repair margin.
export SLICE_SKEW_ROUNDS = 4
export SLICE_SKEW_MARGIN = 30
# A moved register stays within this many ps after the mean arrival. At 30 ps, as the top's port
# window, slice run 15 fell from -27.6 to -79.9 ps at global route (-7.9 to -38.8 ps after the
# tree), so the slice takes no window. What made a moved register a port register at the top
# (run 26b's u_setup.high[110]) was its place at a chain end; the chain ends now count as port
# registers and never move (cts_repair.tcl).
export SLICE_SKEW_WINDOW = 1000

# GLOBAL ROUTE
# Run 7 left one gcell over capacity on M4 after 30 extra iterations, in the channel between the
# register file columns inside the band, where the pins' wires cannot use M6. The detailed router
# takes it, so congestion is allowed, in the flow's incremental passes too (global_route.tcl).
# 100 congestion passes: a global route of slice run 15d's tree alone (3 threads) left 6 gcells over
# with 30 passes, on M4 and M5 at the register files' edges, where run 15d's detailed route then
# left its 7 shorts; with 100 it left none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Antenna repair after global routing drops a congested route (EST-0005 in the parasitics after
# it). The kit has no antenna rules and the repair found nothing, so it is skipped here. The
# router's own antenna pass after detailed routing stays.
export SKIP_ANTENNA_REPAIR = 1

# FINISHING
# The register file has no layout of its own.
export GDS_ALLOW_EMPTY = fakeregfile.*
# M4 covers on the register files' supply via pads, ahead of the final database (regfile_pads.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/regfile_pads.tcl
