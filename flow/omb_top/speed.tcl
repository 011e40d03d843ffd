# SETUP AND SLEW TRIM
# The top's last setup and slew misses on its routed database, mended without a wire changed: a
# logic cell on a failing path, or the driver of a net over the slew limit, is swapped to the next
# faster threshold voltage (RVT to LVT, LVT to SLVT), whose layout is the same. The hold trim
# (flow/common/trim.tcl) follows in a session of its own on this stage's result, 5_route.odb. The
# database is timed as in that trim, with sign-off's SDC (TRIM_SDC) and the SPEF of sign-off's run on
# the routed database (TRIM_PARASITICS, a corner each), which stays exact since no wire moves.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] ../common/vt_swap.tcl]
vt_load 5_route_base.odb

set block [ord::get_db_block]
set setup_margin $::env(TRIM_SETUP_TARGET)
set hold_floor $::env(TRIM_HOLD_FLOOR)
set slew_limit $::env(TRIM_MAX_SLEW)

# SLVT SHARE
# The specification allows SLVT on at most 35% of the cells; the trim stops short of TRIM_SLVT_SHARE.
# The share is counted over the standard cells (fill, taps and macros aside).
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}
set share_cap $::env(TRIM_SLVT_SHARE)

# An endpoint by name: a register pin or an output port.
proc endpoint_object {name} {
  set port [get_ports -quiet $name]
  return [expr {[llength $port] ? $port : [get_pins $name]}]
}

proc endpoint_setup {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint]] 0] slack]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
utl::info FLW 9120 [format "SLVT share %.2f%% before the trim." [expr {100 * [slvt_share]}]]

# SETUP
# Each endpoint under the target: the cells of its path, from the largest stage delay down, each
# swapped while the endpoint gains and the cell's pins keep TRIM_HOLD_FLOOR of hold slack.
set swaps 0
for {set round 1} {$round <= $::env(TRIM_ROUNDS)} {incr round} {
  # Endpoints by name: a path object is stale once the timer updates after a swap.
  set endpoints [lmap path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 \
    -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
  if {[llength $endpoints] == 0} break
  utl::info FLW 9121 "round $round: [llength $endpoints] endpoints under $setup_margin ps of setup slack."
  set changed 0
  if {[slvt_share] >= $share_cap} {
    utl::warn FLW 9122 [format "SLVT share at %.2f%%; no further swaps." [expr {100 * [slvt_share]}]]
    break
  }
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint]] 0]
    set slack [get_property $path slack]
    if {$slack >= $setup_margin} continue
    # The stage delay of each cell on the path: the arrival at its output less that at its input.
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && $previous ne ""} {
        lappend stages [list [$iterm getInst] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set inst [lindex $stage 0]
      set target [vt_swap_target $inst $vt_faster]
      if {$target eq ""} continue
      set master [[$inst getMaster] getName]
      replace_cell [$inst getName] $target
      set after [endpoint_setup $endpoint]
      set hold [vt_output_slack $inst slack_min]
      if {$after <= $slack || $hold < $hold_floor} {
        replace_cell [$inst getName] $master
        continue
      }
      utl::info FLW 9123 [format "%s: %s to %s, setup at %s from %.2f to %.2f ps, hold through it %.1f ps" \
        [$inst getName] $master $target $endpoint $slack $after $hold]
      set slack $after
      incr swaps
      incr changed
      if {$slack >= $setup_margin} break
    }
  }
  if {$changed == 0} break
}
set left [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
utl::info FLW 9124 "$swaps cells swapped to a faster threshold voltage for setup; [llength $left] endpoints still miss setup."

# SLEW
# Each pin over TRIM_MAX_SLEW at a loaded corner: its net's driver is swapped to the next faster
# threshold voltage, up to twice, while the pin's slew falls and the driver keeps the hold floor.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit_ps slew slack]} continue
    dict set pins $name $slew
  }
  return $pins
}
set slew_swaps 0
dict for {name slew} [slew_violators $slew_limit] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 9125 "slew report pin $name not found" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} continue
  for {set step 0} {$step < 2} {incr step} {
    set target [vt_swap_target $driver $vt_faster]
    if {$target eq ""} break
    set master [[$driver getMaster] getName]
    set before [dict get [slew_violators $slew_limit] $name]
    replace_cell [$driver getName] $target
    set now [slew_violators $slew_limit]
    set after [expr {[dict exists $now $name] ? [dict get $now $name] : 0}]
    if {$after >= $before || [vt_output_slack $driver slack_min] < $hold_floor} {
      replace_cell [$driver getName] $master
      break
    }
    utl::info FLW 9126 [format "%s: driver %s %s to %s, slew at %s from %.1f to %s" \
      [$net getName] [$driver getName] $master $target $name $before [expr {$after ? [format %.1f $after] : "within the limit"}]]
    incr slew_swaps
    if {$after == 0} break
  }
}
set_max_transition $slew_limit [current_design]
utl::info FLW 9127 "$slew_swaps drivers swapped for slew; [dict size [slew_violators $slew_limit]] pins still over $slew_limit ps."
utl::info FLW 9128 [format "SLVT share %.2f%% after the trim." [expr {100 * [slvt_share]}]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
