# REGISTER TREE LEAVES
# The leaves of the ungated register tree. Clock gates are not followed, so the register files
# stay clocked in every cycle.
set block [ord::get_db_block]
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} { incr flops }
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {$flops} { lappend leaves $net }
  }
  set nets $next
}
if {![llength $leaves]} { utl::error FLW 9040 "No leaf of the register tree was found." }

# LEAVES ACROSS A REGISTER FILE COLUMN
# The tree builder clusters flops by distance and does not see the register file columns. The
# sign-off of slice run 15d's routed database read 104.95 ps of clock slew at TT (60 ps allowed)
# at u_store.read_address_q[32], east of register file 5, on a leaf whose buffer and other eleven
# flops stand in the channel west of it: inside the band, where M6 is the top's and the file takes
# M4, the leaf's wire has no horizontal layer across the file and goes round it. A flop whose leaf
# buffer stands on the other side of a register file column moves to the nearest leaf buffer on its
# own side (4 flops on run 15d's tree, each within 7 um of its new buffer).
proc column_side {x columns} {
  set side 0
  foreach column $columns {
    if {$x >= [lindex $column 1]} { incr side }
  }
  return $side
}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique $columns]
set leaf_drivers {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_drivers [$net getName] [list $net [$iterm getInst]] }
  }
}
set moved 0
dict for {name entry} $leaf_drivers {
  lassign $entry net driver
  set driver_side [column_side [lindex [$driver getLocation] 0] $columns]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set side [column_side $x $columns]
    if {$side == $driver_side} continue
    set best ""
    set best_far 0
    dict for {other other_entry} $leaf_drivers {
      lassign [[lindex $other_entry 1] getLocation] ox oy
      if {[column_side $ox $columns] != $side} continue
      set far [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $far < $best_far} {
        set best [lindex $other_entry 0]
        set best_far $far
      }
    }
    if {$best eq ""} {
      utl::error FLW 9048 "No leaf buffer on the side of [$inst getName]."
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 9047 [format "%s moved from %s across a register file column to %s, %.1f um away." \
      [$inst getName] $name [$best getName] [expr {$best_far / double([$block getDbUnitsPerMicron])}]]
  }
}
utl::info FLW 9049 "$moved flops moved to a leaf on their side of the register file columns."

# REGISTER FILE CLOCKS
# Each register file gets a BUFx12 of its own, fed from the input of the nearest leaf buffer and
# placed beside it, so that the file is clocked at the depth of the flops on that leaf. Hung on the
# leaf itself, its 50 fF of clock pins slowed the leaf's flops to 163 ps of clock slew in run 11
# (limit 60 ps at typical).
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set regfile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 9042 "No bank number in [$inst getName]."
  }
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set nearest ""
  set best 0
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      lassign [[$candidate getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$candidate getInst]
        set best $distance
      }
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer regfile_clock_buffer_$bank]
  set net [odb::dbNet_create $block regfile_clock_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $net
    lappend regfile_clock_pins [sta::find_pin "[$inst getName]/$name"]
  }
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 9041 [format "Register file %d is clocked by its own buffer beside %s, %.1f um away." $bank \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# REGISTER FILE HOLD MARGIN
# Hold at the register files is repaired to 10 ps more than elsewhere. Their 50 ps requirement
# comes from the typical view at both corners, and run 11 still missed it by 1.5 ps at the fast
# corner after the flow's 10 ps margin (4.3 ps in the ECO round), so sign-off's extraction can lie
# up to about 15 ps from the flow's estimate there. The extra margin is taken as a larger hold
# uncertainty on the files' clock pins (8 ps plus SLICE_REGFILE_HOLD_MARGIN), which binds exactly
# the checks of their inputs. It lives in this session and in the stage's SDC, never in the
# committed constraints.
set_clock_uncertainty -hold [expr {8 + $::env(SLICE_REGFILE_HOLD_MARGIN)}] $regfile_clock_pins

# USEFUL SKEW
# The ECO stage on slice run 14 left setup at -42.8 ps in sign-off on the stepper, from
# u_step.e2y[0], clocked at 302.0 ps, to u_step.g_stream[1].range_value[23], clocked at 234.5 ps
# behind its stream's gate: 68 ps of skew against a path of 30 cells, and the issue's 35 to 50 ps
# lost to skew between gated branches. Registers that capture such paths and launch paths with
# slack to spare move behind delay buffers on their leaves, as in the top's tree stage
# (flow/common/useful_skew.tcl), against SLICE_SKEW_MARGIN. Registers on a port path stay, since
# the port budgets count from the mean arrival.
source [file join [file dirname [info script]] .. common useful_skew.tcl]
# scan_en is left out of this list: it reaches every scan flop's SE pin, and in slice run 15's
# first tree stage, which took every input, it made every register a port register and no
# register moved. The chains' first and last flops (behind scan_in, ahead of scan_out) are port
# registers in shift mode, and restitch.tcl below keeps them at the chain ends: at the top, two
# chain-end registers that useful skew had moved set port skew at 64.8 ps in run 26b's sign-off.
set data_inputs [get_ports {rst_n job_* fill_* scan_in*}]
set data_outputs [get_ports {credit result_* conflict* scan_out*}]
set on_port {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set on_port [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
  dict set on_port [get_full_name $cell] 1
}
set port_count [llength [dict keys $on_port]]
utl::info FLW 9045 "$port_count registers on port paths stay where the tree put them."
if {$port_count == 0} { utl::error FLW 9046 "No register on a port path." }
set registers {}
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lappend registers [list $inst [dict exists $on_port [get_full_name $cell]]]
}
useful_skew $registers $::env(SLICE_SKEW_ROUNDS) $::env(SLICE_SKEW_MARGIN) $::env(SLICE_SKEW_WINDOW) \
  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] skew_tap
estimate_parasitics -placement

# SCAN ORDER
# The chains are ordered by clock leaf before hold repair (restitch.tcl).
source [file join [file dirname [info script]] restitch.tcl]
estimate_parasitics -placement

# TIMING REPAIR
source [file join [file dirname [info script]] repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# CLOCK SLEW
# Worst slew at the clock pins of flops, clock gates and register files, at the slow corner and
# with placement parasitics. Sign-off's limit is 60 ps at typical, so a count here only ranks
# trees (run 11's read 191.0 ps at register file 3 and 78 pins over 60 ps in this report).
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set over 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set names CLK
  } elseif {$master eq "fakeregfile_128x64"} {
    set names {rclk wclk}
  } else {
    continue
  }
  foreach name $names {
    set pin [sta::find_pin "[$inst getName]/$name"]
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[$inst getName]/$name"
    }
  }
}
utl::info FLW 9043 [format "Clock pin slew at most %.1f ps (%s), %d pins over 60 ps." $worst $worst_pin $over]

# GATED BRANCHES
# Mean clock arrival at the slow corner, from one flop a leaf weighted by the leaf's flops: the
# free tree, the branches behind each clock gate, and the gates' own clock pins, whose early
# arrival is what their enables must meet.
proc slow_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  expr {[dict get $times clk slow] * 1e12}
}
sta::worst_slack_cmd max
set gated_nets {}
set gate_clock {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gate_clock [slow_arrival "[$inst getName]/CLK"]
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    lappend gated_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
}
array set sums {free 0.0 gated 0.0}
array set counts {free 0 gated 0}
foreach net [$block getNets] {
  set flops [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
  }]
  if {![llength $flops]} continue
  set kind [expr {[$net getName] in $gated_nets ? "gated" : "free"}]
  set sums($kind) [expr {$sums($kind) + [llength $flops] * [slow_arrival "[[lindex $flops 0] getName]/CLK"]}]
  incr counts($kind) [llength $flops]
}
utl::info FLW 9044 [format "Slow-corner clock arrival: free flops %.1f ps (%d), gated flops %.1f ps (%d), clock gates %.1f to %.1f ps (%d)." \
  [expr {$sums(free) / max(1, $counts(free))}] $counts(free) [expr {$sums(gated) / max(1, $counts(gated))}] $counts(gated) \
  [tcl::mathfunc::min {*}$gate_clock] [tcl::mathfunc::max {*}$gate_clock] [llength $gate_clock]]
