export PLATFORM = asap7
export DESIGN_NAME = omb_top
export DESIGN_NICKNAME = omb_top

OMB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(OMB_ROOT)/flow/omb_top

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(OMB_ROOT)/rtl/, \
  omb_pkg.sv omb_clock_gate.sv omb_sync.sv omb_reset_sync.sv \
  omb_tri_in.sv omb_setup.sv omb_dealer.sv omb_rob.sv omb_omm_out.sv \
  omb_tex_fill.sv omb_csr.sv omb_l2_station.sv omb_spine.sv omb_top.sv)
export SDC_FILE = $(OMB_ROOT)/constraints/omb_top_func.sdc

# SLICE ABSTRACT
SLICE_VIEWS ?= $(OMB_ROOT)/build/flow/omb_slice/results/asap7/omb_slice/base
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/omb_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/omb_slice_slow.lib
export SYNTH_BLACKBOXES = omb_slice fakeregfile_128x64

# CORNERS
# Synthesis maps at the slow corner, and placement times slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/omb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/omb_slice_fast.lib
# The setup products missed by 200 ps in RVT and LVT. LVT flops and clock buffers with SLVT
# logic for repair met them after placement.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# The stock map builds counters and adders from chains of FAx1 and HAxp5, which put a 32-bit
# counter a full cycle over. An empty map leaves them to the Kogge-Stone map and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_flops.tcl
export MACRO_ROWS_HALO_X = 1.08
# Rows in the channel between stacked slices would hold only stray spine cells, so a halo of half the channel removes them.
export MACRO_ROWS_HALO_Y = 4.32
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The 73 um spine leaves about 19,300 um2 outside the slices, where the padded cells took 39% in
# run 21. At 0.60 the placer would pack them into the middle of the column and leave the added
# width to its fillers, so the target stands a little above the cells' share.
export PLACE_DENSITY = 0.45
# Run 17's detailed route left 5,591 rule markers after four passes, 86% of them in the middle of
# the spine (x 160 to 200 um, y 140 to 200 um) and most on M2 to M4 at pin access (end-of-line
# keep-out, spacing, cut spacing) between abutting cells. One site of padding on each side of every
# cell keeps a gap for pin access; the spine's cells fill about 42% of the area outside the
# slices, so the padded cells still fit under the target density.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/fill_region.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again before repair in cts.tcl, which
# finds it under a name of its own because the flow unsets SDC_FILE by then.
export TOP_SDC = $(OMB_ROOT)/constraints/omb_top_func.sdc
# After the tree, cts.tcl orders the spine's chains again by clock leaf and arrival (restitch.tcl).
export TOP_FLOW_DIR = $(TOP_FLOW)
export TOP_REPAIR_ITERATIONS = 300
# The slice registers' mean clock insertion, written beside the views by the slice views step. The
# slice pins are aimed at the spine's mean arrival less this delay after the tree (cts.tcl).
export TOP_SLICE_INSERTION = $(SLICE_VIEWS)/omb_slice_clock_insertion.txt
export SLICE_VIEWS
# Registers more than this many ps ahead of the mean arrival at the slow corner get delay buffers
# after the tree (cts.tcl), against sign-off's 50 ps for port registers on the routed layout.
export TOP_PORT_WINDOW = 30
# Rounds of delay buffers for registers that capture failing paths and launch paths with slack to
# spare (cts.tcl, useful skew). Run 29 ended its four rounds with 57 registers still moving; on
# its placement, eight rounds ended by themselves after six (347 moves against 303) and gave -40.6
# against -59.1 ps at global route, with hold at -12.2 against -7.0 ps (estimates).
export TOP_SKEW_ROUNDS = 8
# A moved register stays within this many ps after the mean. Run 26 held it to TOP_PORT_WINDOW,
# since moved registers at chain ends became port registers; the chain ends now never move, as in
# the slice, which takes no window either.
export TOP_SKEW_WINDOW = 1000
# A register further than this many um from its clock driver gets a clock buffer of its own
# halfway along (cts.tcl, far clock sinks). Slew at the far end grows with the square of the
# length: 65.8 ps at 88.6 um on run 28's tree, about 47 ps at 75 um. At 60 um, trial run 29 also
# took u_l2_station.l2_out_data[32] (70.2 um), a port register, which the buffer's delay put
# 47.6 ps after the mean at global route, against sign-off's 50 ps.
export TOP_FAR_SINK = 75
# Extra hold margin in ps for the registers that capture an input, in the repair after the tree.
export TOP_INPUT_HOLD_MARGIN = 15
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 0
# The tree step repairs setup at placement parasitics. In run 24 its worst path ended there at
# -14.5 ps and read -65.7 ps at global route, with about 27 ps of that from the clocks and the rest
# from the wires of a 986 ps data path across the spine, so repair aims 30 ps above zero.
export SETUP_SLACK_MARGIN = 30

# GLOBAL ROUTE
# Setup and hold are repaired after the tree and judged again at global route, without the
# flow's second repair there, which takes longer than a detailed route on this top.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Run 17 ended its 30 extra passes with 8 gcells over by one track (1 on M4, 1 on M6, 6 on M7),
# each a single L2 bus net stepping between M6 tracks on M7 in a gcell column that a top M7 strap
# covers completely (capacity 0), with open columns on either side. The detailed router is left to
# move those steps, and the routing check judges the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antenna repair after a congested global route drops the route (EST-0005 in the parasitics after
# it), as in the slice. It found no violation, and the router's antenna pass after detailed
# routing stays.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Run 16 (6 threads, the spine at its first width) took 67 and 94 minutes for the first two passes
# and left 9,872 markers, and run 17 stopped after 3 passes with 5,591. The spine is now sized from
# its routing demand (73.332 um), so the router is given up to 20 passes to converge; a pass that
# leaves markers ends the run with them for the routing check to list.
export DETAILED_ROUTE_END_ITERATION = 20

# FINAL
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
# The register files inside the slices have no layout, so their empty cells pass the merge. A slice
# that has no GDS yet stays an empty cell too.
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(ADDITIONAL_GDS),,|omb_slice)
