# LAYER ADJUSTMENT
# The top's signals run through the spine, a column about 47 um wide and 285 um tall between the
# four slices, which are closed to the top up to M6. Every vertical run between the slices' pin
# groups, the ports at the foot and the fill port at the head uses M3, M5 or M7 inside it. In
# top-grt-8 global routing overflowed by one track in each of 2,964 spine gcells on M5 and M7 at
# the platform's 0.25, with M3 clear. M5 to M7 carry no cell pins, and the spine's power straps are
# already taken from their capacity as obstructions, so they keep 0.15 for the detailed router.
# The lower layers keep the platform's 0.25 for pin access.
#
# With M5 and M7 at 0.15 (top-grt-14), 1,859 gcells stayed over on M7 and 56 on M6, every one on
# an L2 bus net. The bus pins stand every fourth M6 track at the west and east edges, about two to
# a gcell row, and at 0.25 a row inside the band keeps three tracks, fewer where a band strap
# passes. The nets left the band on M7 over the upper slices to run along the channel or the die's
# top edge. M6 gets 0.15 as well. That alone left 1,216 on the same nets after 25 extra iterations
# (top-grt-15), and the pins were then spread over the band's open tracks (pins.tcl).
#
# Run 17 (final slice views, chains ordered by clock leaf) overflowed by one track in 194 gcells
# on M6, all in the eastern band's row at y = 217.2 um beside a band strap, where four l2_out_data
# nets met three tracks. At the top, M6 carries only the bus in the bands and short horizontal runs
# in the spine, whose straps are obstructions already, so it gets no adjustment.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15

# CONGESTION LEFT TO THE DETAILED ROUTER
# GLOBAL_ROUTE_ARGS allows the congestion of the first route, but the flow's later incremental
# route (after power recovery) does not pass the flag and stops on the same gcells (GRT-0116).
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
