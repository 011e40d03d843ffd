# HOLD TRIM
# The last hold misses of a routed level, mended without a wire changed: a logic cell on the
# failing path is swapped to the next slower threshold voltage (SLVT to LVT, LVT to RVT), whose
# layout is the same. The sign-off of slice run 16's ECO stage, sixth start, missed hold by 0.025 ps
# at one endpoint at FF (u_step.start_value[43] to u_step.g_stream[1].range_value[43], through an
# OA211 and an AOI21, both SLVT since the stage's setup repair), where another ECO start would route
# the whole slice again. The database is timed with sign-off's SDC (TRIM_SDC) and with the SPEF of
# sign-off's run on this very database (TRIM_PARASITICS, a corner each), which stays exact since no
# wire moves.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] vt_swap.tcl]
vt_load 5_route.odb

set block [ord::get_db_block]
set hold_margin $::env(TRIM_HOLD_MARGIN)
set setup_floor $::env(TRIM_SETUP_MARGIN)

# Endpoints under the margin, by name: a path object is stale once the timer updates after a swap.
proc hold_misses {margin} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  return [lmap path $paths { get_full_name [get_property $path endpoint] }]
}

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set swaps 0
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  set endpoints [hold_misses $hold_margin]
  if {[llength $endpoints] == 0} break
  utl::info FLW 9110 "round $round: [llength $endpoints] endpoints under $hold_margin ps of hold slack."
  set changed 0
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
    set slack [get_property $path slack]
    # The path's logic cells from the endpoint back, the launching register left out.
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} continue
      lappend cells $inst
    }
    foreach inst $cells {
      set target [vt_swap_target $inst $vt_slower]
      if {$target eq ""} continue
      set master [[$inst getMaster] getName]
      replace_cell [$inst getName] $target
      set setup [vt_output_slack $inst slack_max]
      set after [get_property [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0] slack]
      if {$setup < $setup_floor || $after <= $slack} {
        replace_cell [$inst getName] $master
        continue
      }
      utl::info FLW 9111 [format "%s: %s to %s, hold at %s from %.2f to %.2f ps, setup through it %.1f ps" \
        [$inst getName] $master $target $endpoint $slack $after $setup]
      incr swaps
      incr changed
      break
    }
  }
  if {$changed == 0} break
}
set left [hold_misses 0]
utl::info FLW 9112 "$swaps cells swapped to a slower threshold voltage; [llength $left] endpoints still miss hold."
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
