# PORT BUDGETS AFTER THE TREE
# The SDC places its port delays at the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join $::env(TOP_FLOW_DIR) .. common clock_tap.tcl]
estimate_parasitics -placement

# SLICE CLOCK PINS
# Each slice pin is aimed at the spine's mean arrival less the slice registers' own mean insertion,
# which the slice views step measures on the slice's database, so that both levels' registers share
# one mean. The view's min and max clock-tree paths only bound those registers. Their midpoint
# (263.8 ps) left the slices 130 ps ahead in the flat timing of top run 17 with pins aimed 338.8 ps
# ahead, while the mean of slice run 11 is 234.4 ps. Delay buffers go in front of each pin until it
# arrives within half a buffer of its aim, and the flat check judges the result.
set insertion_path $::env(TOP_SLICE_INSERTION)
if {![file readable $insertion_path]} {
  utl::error FLW 923 "No slice clock insertion at $insertion_path (written by the slice views step)."
}
set insertion_file [open $insertion_path]
set insertion_text [string trim [read $insertion_file]]
close $insertion_file
if {![regexp {^clk ([0-9]+(\.[0-9]+)?)$} $insertion_text -> insertion]} {
  utl::error FLW 926 "Unreadable slice clock insertion in $insertion_path: $insertion_text"
}
set mean [mean_clock_arrival clk slow]
set aim [expr {$mean - $insertion}]
# A BUFx12 driving the next one adds about 22 ps at the slow corner.
set step 22.0
# The timing graph is brought up to date first, since a delay buffer has just been added.
proc slice_pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    utl::error FLW 925 "No slow-corner arrival of clk at $name ($arrivals)."
  }
  expr {[dict get $arrivals clk slow] * 1e12}
}
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin [get_pins u_slice_*/clk] {
  set slice [get_full_name [get_cells -of_objects $pin]]
  set arrival [slice_pin_arrival $slice/clk]
  set start $arrival
  set added 0
  # As many buffers as the gap holds go in at once, and the pin is measured again after each batch.
  while {$aim - $arrival > $step / 2 && $added < 16} {
    set batch [expr {max(1, int(round(($aim - $arrival) / $step)))}]
    for {set k 0} {$k < $batch && $added < 16} {incr k} {
      set iterm [[$block findInst $slice] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      clock_tap $delay_master slice_tap_${slice}_$added [$iterm getNet] [list $iterm] $x $y
      incr added
    }
    estimate_parasitics -placement
    set arrival [slice_pin_arrival $slice/clk]
  }
  utl::info FLW 921 [format "%s at %.1f ps, aimed at %.1f ps (spine mean %.1f less insertion %.1f), %d delay buffers from %.1f ps" \
    $slice/clk $arrival $aim $mean $insertion $added $start]
  if {$aim - $arrival > $step / 2} {
    utl::warn FLW 924 "$slice/clk stays [format %.1f [expr {$aim - $arrival}]] ps early after $added delay buffers."
  }
}

# EARLY REGISTERS
# Port budgets count from the mean arrival, and every register on a port path must be clocked
# within 50 ps of it at every corner. The tree balances gated branches only coarsely, and top run
# 17 had 254 of 834 port registers outside that window at the slow corner, as far as 75 ps ahead
# (u_tri_in's out_v1 behind its gate). Registers more than TOP_PORT_WINDOW ahead of the mean are
# moved, with the other early registers on their leaf, behind a delay buffer of their own, and the
# arrivals are measured again before the next round. Every register of the spine is taken, not only
# those on port paths: run 22 delayed only the port registers, and u_tri_in's out_v1 then launched
# 94 ps after the u_setup registers it feeds, which set the worst setup path at global route
# (-134.2 ps). Registers late by as much are only reported, because a buffer of their own taken
# from higher up the tree loaded its upper nets and made whole branches late (72 port registers
# behind instead of 34, in a trial on run 19's tree). The window is tighter than sign-off's, since
# routed parasitics spread the arrivals further. The register that the SDC's port delays refer to
# sits nearest the mean, so it is never moved.
proc register_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk slow]} {
    utl::error FLW 928 "No slow-corner arrival of clk at [$inst getName]/CLK ($arrivals)."
  }
  expr {[dict get $arrivals clk slow] * 1e12}
}

set window $::env(TOP_PORT_WINDOW)
set port_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# The chains' first and last elements (behind scan_in, ahead of scan_out) are port registers in
# shift mode, and restitch.tcl keeps them at the chain ends: in run 26b's sign-off, two chain-end
# registers that useful skew had moved set port skew at 64.8 ps (u_setup.high[110] ahead of
# scan_out[40]'s buffer). scan_en, which reaches every SE pin, is left out.
set data_ports [get_ports {tri_valid tri_data[*] tri_ready tex_valid tex_last tex_data[*] tex_ready
  omm_valid omm_data[*] omm_ready l2_in_valid l2_in_data[*] l2_out_valid l2_out_data[*]
  scan_in[*] scan_out[*]}]
set captures {}
foreach cell [get_fanout -from $data_ports -endpoints_only -only_cells] {
  dict set captures [get_full_name $cell] 1
}
set launches {}
foreach cell [get_fanin -to $data_ports -startpoints_only -only_cells] {
  dict set launches [get_full_name $cell] 1
}
set registers {}
set port_count 0
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  if {[[$inst getMaster] isBlock]} continue
  set on_port [expr {[dict exists $captures $name] || [dict exists $launches $name]}]
  lappend registers [list $inst $on_port]
  incr port_count $on_port
}
if {$port_count == 0} {
  utl::error FLW 927 "No register of clk on a port path."
}

set port_buffers 0
for {set round 0} {1} {incr round} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set early {}
  set behind 0
  set port_over 0
  set worst 0.0
  foreach entry $registers {
    lassign $entry inst on_port
    set offset [expr {[register_arrival $inst] - $mean}]
    if {$on_port && abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {$on_port && abs($offset) > $window} {
      incr port_over
    }
    set clock_pin [$inst findITerm CLK]
    if {$offset < -$window} {
      dict lappend early [[$clock_pin getNet] getName] $clock_pin
    } elseif {$offset > $window} {
      incr behind
    }
  }
  set ahead [llength [concat {*}[dict values $early]]]
  set over [expr {$ahead + $behind}]
  utl::info FLW 930 [format "Register arrivals, round %d: mean %.1f ps, %d of %d outside the window (%d ahead, %d behind); port registers %d of %d outside, furthest %+.1f ps; %d delay buffers so far" \
    $round $mean $over [llength $registers] $ahead $behind $port_over $port_count $worst $port_buffers]
  if {$ahead == 0 || $round == 6} {
    break
  }

  dict for {name pins} $early {
    clock_tap $port_master port_tap_${round}_$port_buffers [$block findNet $name] $pins {*}[clock_tap_centroid $pins]
    incr port_buffers
  }
  estimate_parasitics -placement
}
if {$over > 0} {
  utl::warn FLW 931 "$over registers stay more than $window ps from the mean ($behind of them behind it, $port_over on port paths)."
}

# USEFUL SKEW
# Top run 25 missed setup by 63.3 ps at global route on the setup stage's first registers
# (u_setup low and high, a 16 x 8 partial product of about 26 cells from u_tri_in's out_v
# registers), which the tree clocked 80 ps before the out_v registers, while those registers'
# own paths into the next stage had over 400 ps to spare. A register that captures a path short of
# the repair's margin (SETUP_SLACK_MARGIN) and launches only paths with more than twice a delay
# buffer's worth of slack over it moves behind a delay buffer of its own on its leaf, up to
# TOP_SKEW_ROUNDS rounds, measured again after each. In run 26, two rounds with a threshold of 0
# left u_setup.high[94] at -82.9 ps at global route behind two buffers, still 16 ps ahead of the
# mean: the partial product needs about 60 ps of skew.
# Port registers, the chain ends among them, and the registers that the SDC's port delays refer to
# stay where they are. Hold repair below takes the moved registers' input paths.
source [file join $::env(TOP_FLOW_DIR) .. common useful_skew.tcl]
useful_skew $registers $::env(TOP_SKEW_ROUNDS) $::env(SETUP_SLACK_MARGIN) $::env(TOP_SKEW_WINDOW) \
  $port_master skew_tap

# FAR CLOCK SINKS
# Top run 26b's sign-off had one clock pin over the 60 ps clock slew limit, u_tri_in.skid_entry[0]
# at 64.6 ps (TT): placement put that register 88.6 um from its leaf buffer, whose other registers
# stand within 11 um of it, and no leaf of its gated tree stands nearer (65.8 ps at SS on run 28's
# tree, placement parasitics). A register further than TOP_FAR_SINK um from the cell that drives
# its clock gets a buffer of its own halfway along, which took that pin to 37.6 ps in a trial on
# run 28's tree. The buffer adds its delay to the register's clock, so the limit (config.mk) takes
# only registers whose slew would otherwise near the 60 ps limit. The tree's own buffers are left
# to the tree builder.
proc far_clock_sinks {limit_um master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} continue
    foreach iterm [$net getITerms] {
      set sink_master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$sink_master isBlock] || [[$iterm getMTerm] getName] ne "CLK"
          || !([string match {*DFF*} [$sink_master getName]] || [string match {SDF*} [$sink_master getName]])} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend moves [list $iterm $net $dx $dy $x $y]
      }
    }
  }
  set count 0
  foreach move $moves {
    lassign $move iterm net dx dy x y
    clock_tap $master ${prefix}_$count $net [list $iterm] [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    utl::info FLW 950 [format "%s, %.1f um from the driver of %s, behind %s" [[$iterm getInst] getName] \
      [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}] [$net getName] ${prefix}_$count]
    incr count
  }
  return $count
}
far_clock_sinks $::env(TOP_FAR_SINK) BUFx4_ASAP7_75t_L far_tap
estimate_parasitics -placement

# The delay buffers join the supply nets.
global_connect

# SCAN ORDER
# The chains are ordered again by clock leaf and arrival before hold repair (restitch.tcl).
source $::env(TOP_FLOW_DIR)/restitch.tcl
estimate_parasitics -placement

# SLEW
# Top run 17 had 369 pins over the 320 ps slew limit at the slow corner once routed, 153 of them
# scan-enable pins and the rest on data nets repaired only at placement. The nets are repaired
# again after the tree against a limit 20% lower, to leave room for the routed wires.
repair_design -slew_margin 20 -cap_margin 20

# REPAIR
# Setup repair is bounded to TOP_REPAIR_ITERATIONS passes. Unbounded, it spent more than 15
# minutes on the texture-ready path, which placement cannot mend, while run 16 left the spine's
# clock-gate enables 108 ps short after the tree. Hold follows in full. If hold repair runs out of
# buffers, the run goes on and sign-off lists what is left.
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_ITERATIONS)

# Registers that capture an input get TOP_INPUT_HOLD_MARGIN ps on top of the SDC's 8 ps of hold
# uncertainty, for this repair only. An input's hold budget is 0 at the mean arrival. Run 19's hold
# repair here met every endpoint (+0.009 ps worst), and yet the L2 station's registers, one buffer
# behind l2_in_data, read -14.4 ps at global route (-32.3 ps routed in run 17), as the clock
# arrivals moved from placement to routed parasitics.
set capture_clock_pins {}
foreach name [dict keys $captures] {
  set pin [sta::find_pin $name/CLK]
  if {$pin ne "NULL" && $pin ne ""} {
    lappend capture_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {8 + $::env(TOP_INPUT_HOLD_MARGIN)}] $capture_clock_pins
if {[catch {repair_timing_helper -hold} message]} {
  utl::warn FLW 922 "Hold repair stopped: $message"
}
unset_clock_uncertainty -hold $capture_clock_pins
detailed_placement
check_placement -verbose
