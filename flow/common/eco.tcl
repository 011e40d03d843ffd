# PARASITICS
# Sign-off's extraction of this very database (eco.mk compares the two), a corner each. Nets that
# the repair adds or rewires carry no parasitics in this session (EST-0027, and the kit has no wire
# load), so the slack reported after the repair is optimistic until sign-off extracts the result.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

set block [ord::get_db_block]

# STATE BEFORE THE REPAIR
# Each cell's master and each net's pins, so that the repair's new and resized cells and every net
# whose pins it changed (buffering, pin swaps, clones, removed buffers) are found afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins port[$bterm getId] }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# REPAIR
# Each step is bounded, so that the patch stays small enough for an incremental route: hold
# buffers to 1% of the cells, and setup to 50 passes an endpoint over the flow's share of the
# failing endpoints (TNS_END_PERCENT). Top run 17 missed hold at 432 endpoints (all L2 bus inputs)
# and setup at 46. Slice run 11 missed hold at 6 and setup at 434, the latter from logic depth that
# repair does not close. The nets and cells that the level's script lists in kept are dont_touch
# for the repair alone.
foreach object $kept { $object setDoNotTouch 1 }

# CLOCK TREE
# The tree's cells (buffers, clock gates, dummy loads: every cell on a clock net but the
# registers) stay as the tree stage built them, since sign-off keeps the clock tree frozen. Slice
# run 16's ECO stage failed that check on six cells that its setup repair had moved to a faster
# threshold voltage: a leaf buffer and five of the stepper's clock gates.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
        || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    dict set tree_cells [$inst getName] $inst
  }
}
set tree_cells [dict values $tree_cells]
utl::info FLW 9081 "[llength $tree_cells] clock tree cells kept."

# Nets with a pin over the given slew at a loaded corner, on the parasitics at hand, by name; the
# limit is set back to the kit's afterwards. Clock, supply and kept nets are left out.
proc eco_slew_nets {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 9074 "slew report pin $name not found" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    dict set nets [$net getName] $net
  }
  return $nets
}
set slew_target [expr {$::env(ECO_MAX_SLEW) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# ROUTED REPEATERS
# A routed net that goes round a macro is far longer than its pins' spread, and repair_design,
# which buffers along the straight line between the pins, left such a net's far loads over the
# limit: in the sign-off of slice run 16's ECO stage, net27212 reached three NOR2 loads in the
# channel between the register file columns from a BUFx16f east of the columns over 246 um of
# wire, down the column's east side and round its foot, where the loads lie 60 to 92 um from the
# driver (0.401 ns at SS). A net over the slew target on the extraction whose wire to its farthest
# load is more than twice that load's distance from the driver gets a repeater halfway along that
# wire, in front of the loads that lie beyond the halfway point.
source [file join [file dirname [info script]] route_midpoint.tcl]
set repeater_master BUFx8_ASAP7_75t_R
set repeaters 0
set micron [$block getDbUnitsPerMicron]
dict for {name net} [eco_slew_nets $slew_target] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0 || [$net getWire] eq "NULL"} continue
  set farthest {}
  set ways {}
  foreach load $loads {
    set way [route_midpoint $net $driver $load]
    if {$way eq ""} continue
    dict set ways [$load getId] [lindex $way 2]
    if {$farthest eq "" || [lindex $way 2] > [lindex $farthest 1 2]} { set farthest [list $load $way] }
  }
  if {$farthest eq ""} continue
  lassign $farthest load way
  lassign $way mx my total
  lassign [$driver getAvgXY] found dx dy
  lassign [$load getAvgXY] found lx ly
  set straight [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$total <= 2 * $straight} continue
  set behind {}
  foreach other $loads {
    if {[dict exists $ways [$other getId]] && [dict get $ways [$other getId]] > $total / 2.0} {
      lappend behind [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell $repeater_master -net $name -load_pins $behind \
    -location [list [expr {$mx / double($micron)}] [expr {$my / double($micron)}]] \
    -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
  utl::info FLW 9082 [format "%s: %.1f um of wire to %s, %.1f um away; repeater at (%.2f, %.2f) um before %d of %d loads" \
    $name [expr {$total / double($micron)}] [[$load getInst] getName] [expr {$straight / double($micron)}] \
    [expr {$mx / double($micron)}] [expr {$my / double($micron)}] [llength $behind] [llength $loads]]
  incr repeaters
}
utl::info FLW 9083 "$repeaters routed repeaters."
# Slew is repaired to ECO_SLEW_MARGIN percent under the limit, since nets that the repair adds
# have no parasitics here and sign-off reads slew on its own extraction.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# SLEW AT EVERY CORNER
# repair_design judges slew at one corner: in the sign-off of slice run 14's ECO stage, the scan
# enable's 85-load net in lane 0 stayed at 0.329 ns at FF (its SS slew met the limit), and a
# probe on that database found it by the same margin at FF alone. Every net that still has a pin
# over ECO_MAX_SLEW less the margin at a loaded corner, with four loads or more, is split: its
# loads are halved along the longer side of their box, each half behind a buffer of its own at the
# half's centre. Nets that the repair itself has just added carry no parasitics here and are not
# seen (EST-0027).
set slew_nets [eco_slew_nets $slew_target]
set split_master BUFx8_ASAP7_75t_R
set split_count 0
dict for {name net} $slew_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] < 4} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set pins [lmap load $group { sta::find_pin [lindex $load 0] }]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / [$block getDbUnitsPerMicron]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]) / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $split_master -net $name -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_split_${split_count}_[llength $group] -net_name eco_split_net_${split_count}
  }
  incr split_count
}
utl::info FLW 9075 "[dict size $slew_nets] nets over [format %.0f $slew_target] ps at a loaded corner, $split_count of them split."
# Setup is repaired to ECO_SETUP_MARGIN over zero, since the repaired nets carry no parasitics:
# slice run 14's ECO stage estimated -15.5 ps after its repair at a margin of 0, and sign-off read
# -42.8 ps on the routed result.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -max_passes 50 -verbose
# Hold comes after setup, whose resizing speeds up short paths too: with hold repaired first, slice
# run 15d's ECO stage went from +2.3 to -27.1 ps of hold (register file margin included) in the setup
# repair that followed.
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NEW NETS
# The nets that the steps above added have no parasitics in this session, so their drivers were
# sized against pin loads alone: in the sign-off of slice run 14's ECO stage, a buffer that
# repair_design had added (wire27170) drove its four loads at 0.447 ns at SS. With every net
# estimated from placement, which leaves the routed nets near their extraction and gives the new
# ones a wire, slew and capacitance are repaired once more to the same margin. The slack reported
# above, on the extraction, is the stage's last figure: on placement estimates the routed slice's
# hold read 16 ps worse (a trial on slice run 14).
# Only the new and rewired nets are repaired here. The nets that the steps above left as routed
# were judged on their extraction, and a placement estimate misreads a routed net that goes round
# a macro: in slice run 16's ECO stage this repair buffered a register file's write-data net
# (2 buffers, the one slew violation it found), and the incremental global route stopped on the
# new net beside the file's pin (GRT-0183).
estimate_parasitics -placement
set unchanged {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $connections $name]
      && [dict get $connections $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend unchanged $net
  }
}
utl::info FLW 9080 "[llength $unchanged] unchanged nets left as routed in the repair on placement estimates."
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
foreach net $unchanged { $net setDoNotTouch 0 }
foreach object $kept { $object setDoNotTouch 0 }
foreach inst $tree_cells { $inst setDoNotTouch 0 }

# CHANGED CELLS AND NETS
set added {}
set resized {}
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    continue
  }
  dict set movable $name 1
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    lappend rerouted $net
  }
}
# Cells that the level's script moved (eco_moved) are legalized and their nets routed again too.
if {![info exists eco_moved]} { set eco_moved {} }
foreach inst $eco_moved { dict set movable [$inst getName] 1 }
foreach inst [concat $added $resized $eco_moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted $net }
  }
}
# Nets in a marker of the base route (ECO_DRC_REPORT, the flow's detailed-route report of the
# routed database) are routed again from their guides. A net named there that is not found, or a
# report that cannot be read, stops the stage.
set marked 0
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach token [regexp -all -inline {net:\S+} $line] {
      set name [string range $token 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
      if {$net eq "NULL"} { utl::error FLW 9072 "marker net $name of $::env(ECO_DRC_REPORT) not found" }
      lappend rerouted $net
      incr marked
    }
  }
  close $report
  utl::info FLW 9073 "$marked marker nets of the base route rerouted."
}
set rerouted [lsort -unique $rerouted]

# LEGALIZATION
# Only new and resized cells may move, and new cells keep a site clear on each side.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $added { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTE
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 9070 "[llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets rerouted."

set access_args {}
if {[info exists ::env(dbProcessNode)]} { lappend access_args -db_process_node $::env(dbProcessNode) }
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
# Pin access is computed again for the repaired netlist (see PIN ACCESS below).
pin_access {*}$access_args

# Congestion left by the base route stays for the detailed router, as in the flow.
global_route -end_incremental -allow_congestion

# FRESH GUIDES
# The detailed route below routes every net again: by this point the database holds no wire
# (FLW 9096 counted none in the slice's fourth start), and each start of the slice's ECO stage began
# from over 25,000 violations. It follows the guides that the incremental global route leaves. A
# level whose script names eco_guides_script has its guides built afresh for the repaired netlist
# instead: any wire left is removed (the global router skips a net that has one), the script sets
# the router's adjustments, and the global route runs with the flow's arguments.
if {[info exists eco_guides_script]} {
  set wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  utl::info FLW 9096 "$wires wires removed for a fresh global route."
  source $eco_guides_script
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)

  # SLEW ON THE FRESH GUIDES
  # The repair above read the base route's extraction, but the fresh guides route nets again, and
  # a net that now goes round a register file is longer than the one the repair judged: the
  # sign-off of the slice's fifth ECO start read 25 pins over 0.32 ns at SS (0.403 ns worst), on
  # nets that had met 288 ps on the base extraction (net _033477_ crossing column B inside the
  # band, the 16 loads of lane 0's window3[49] QN, and hold25146's net to two register files at
  # 0.325 ns). Each net over the slew target on the guides' own estimate is repaired here, every
  # other net, the kept cells and the tree left as they are, and the new and resized cells are
  # legalized and routed into the guides incrementally. A net that is kept, or that has a kept
  # cell on it, gets no new cell (repair_design stops with RSZ-3006 at a kept load, as on the
  # sixth start's first try at net22393): its driver, if a buffer or inverter, is upsized instead.
  estimate_parasitics -global_routing
  set guide_nets [eco_slew_nets $slew_target]
  utl::info FLW 9100 "[dict size $guide_nets] nets over [format %.0f $slew_target] ps on the fresh guides: [join [dict keys $guide_nets] {, }]"
  if {[dict size $guide_nets] > 0} {
    set guide_masters {}
    foreach inst [$block getInsts] { dict set guide_masters [$inst getName] [[$inst getMaster] getName] }
    set fixed_cells {}
    foreach object [concat $kept $tree_cells] {
      if {[string match *_p_odb__dbInst $object]} { dict set fixed_cells [$object getName] 1 }
    }
    set kept_nets {}
    foreach object $kept {
      if {[string match *_p_odb__dbNet $object]} { dict set kept_nets [$object getName] 1 }
    }
    # Drive sizes of the kit's buffers and inverters, smallest first.
    set sizes {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
    set upsizes {}
    foreach name [dict keys $guide_nets] {
      set net [dict get $guide_nets $name]
      set touches_fixed [dict exists $kept_nets $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[dict exists $fixed_cells [[$iterm getInst] getName]]} { set touches_fixed 1 }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {!$touches_fixed} continue
      dict unset guide_nets $name
      set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
      if {![regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
        utl::warn FLW 9103 "$name: its driver $master is no buffer or inverter; left as it is."
        continue
      }
      set ladder [dict get $sizes $kind]
      set strength [string trimright $size f]
      set upsized ""
      foreach candidate $ladder {
        if {[string trimright $candidate f] >= 2 * $strength} { set upsized $candidate; break }
      }
      if {$upsized eq ""} { set upsized [lindex $ladder end] }
      set new_master ${kind}x${upsized}_ASAP7_75t_$vt
      if {$new_master eq $master} continue
      dict set upsizes [$driver getName] [list $name $master $new_master]
    }
    set held {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $guide_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    foreach object $kept { $object setDoNotTouch 1 }
    foreach inst $tree_cells { $inst setDoNotTouch 1 }
    if {[dict size $guide_nets] > 0} {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    }
    foreach net $held { $net setDoNotTouch 0 }
    foreach object $kept { $object setDoNotTouch 0 }
    foreach inst $tree_cells { $inst setDoNotTouch 0 }
    # repair_design keeps the global route of what it changes; the upsizing and the legalization
    # below are followed by the incremental route.
    global_route -start_incremental
    dict for {driver change} $upsizes {
      lassign $change name master new_master
      replace_cell $driver $new_master
      utl::info FLW 9104 "$name: driver $driver upsized from $master to $new_master."
    }
    set guide_movable {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $guide_masters $name] || [dict get $guide_masters $name] ne [[$inst getMaster] getName]} {
        dict set guide_movable $name 1
      }
    }
    utl::info FLW 9101 "[dict size $guide_movable] cells added or resized on the fresh guides."
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $guide_movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    pin_access {*}$access_args
    global_route -end_incremental
    estimate_parasitics -global_routing
    set left [eco_slew_nets $::env(ECO_MAX_SLEW)]
    utl::info FLW 9102 "[dict size $left] nets over [format %.0f $::env(ECO_MAX_SLEW)] ps on the guides after the repair: [join [lrange [dict keys $left] 0 9] {, }]"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}

# A check of the repair alone (ECO_GLOBAL_ROUTE_ONLY = 1) ends here, ahead of the detailed route
# and its memory (over 20 GB at the slice).
if {[env_var_equals ECO_GLOBAL_ROUTE_ONLY 1]} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
  exit
}

# PIN ACCESS
# The detailed router stopped with DRT-1231 (a pin without an access point) in three starts of
# slice run 15d's ECO stage, six minutes in, at g_lane[1].u_lane.window1[70]/SE, a load that the
# slew split had moved to a new net; routing again the nets of the cells beside every added or
# widened cell, then that cell's own nets, and a site of padding around new cells did not clear it.
# The stored access points are those of the routed database, so pin access is computed again for
# the repaired netlist, as the flow does ahead of its global route. If the router still stops on a
# pin, the nets of that pin's cell are routed again and the route is run anew, up to
# ECO_ACCESS_ROUNDS times; the pin is read from this stage's log, which the flow writes as it goes.
proc eco_access_pin {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file readable $log]} { return "" }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  return [expr {[llength $pins] ? [lindex $pins end] : ""}]
}
set rounds [expr {[info exists ::env(ECO_ACCESS_ROUNDS)] ? $::env(ECO_ACCESS_ROUNDS) : 4}]
for {set round 0} {1} {incr round} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1} message]} break
  set pin [eco_access_pin]
  if {$round >= $rounds || $pin eq "" || ![string match *DRT-1231* $message]} {
    utl::error FLW 9077 "Detailed route stopped after $round access rounds: $message"
  }
  set inst [$block findInst [file dirname [string map {\\ ""} $pin]]]
  if {$inst eq "NULL"} { set inst [$block findInst [file dirname $pin]] }
  if {$inst eq "NULL"} { utl::error FLW 9078 "Cell of pin $pin not found." }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::warn FLW 9079 "Detailed route stopped on $pin without an access point; its cell's nets are routed again."
}

# FINISHING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
