# THRESHOLD-VOLTAGE SWAPS
# Shared by the hold trim (flow/common/trim.tcl) and the top's setup and slew trim
# (flow/omb_top/speed.tcl). A cell's layout is the same in each threshold voltage, so a swap moves
# no wire and the level's extraction stays exact.
# The routed database, timed as sign-off times it in the func mode: the SPEF of sign-off's run on this
# very database (TRIM_PARASITICS, a corner each), then sign-off's SDC (TRIM_SDC) with the tree
# built, since its port delays count from the registers' mean clock arrival. trim.sdc is empty.
proc vt_load {odb} {
  load_design $odb trim.sdc
  read_spef -corner slow $::env(TRIM_PARASITICS)/SS.spef
  read_spef -corner fast $::env(TRIM_PARASITICS)/FF.spef
  set ::SIGNOFF_MODE func
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(TRIM_SDC)
  set_propagated_clock [all_clocks]
}

set vt_slower {SL L L R}
set vt_faster {R L L SL}

# The cell's master one step along the ladder (vt_slower or vt_faster), or "" where it stays: the
# clock tree's cells, registers, clock gates, latches and macros, since sign-off keeps the tree
# frozen and a register's threshold voltage moves its clock-to-output at every port path.
proc vt_swap_target {inst ladder} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [string match {*DFF*} $master] || [string match {SDF*} $master]
      || [string match {ICG*} $master] || [string match {DLL*} $master] || [[$inst getMaster] isBlock]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || ![dict exists $ladder $vt]} { return "" }
  return ${stem}[dict get $ladder $vt]
}

# The least slack of one kind (slack_max or slack_min) at the cell's outputs.
proc vt_output_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
