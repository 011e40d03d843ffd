source [file join [file dirname [info script]] findings.tcl]
read_pending flat

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach variable {MODE CORNER LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF EDGES PARASITICS CLOCK_TREE REPORT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(EDGES)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set slices {u_slice_nw u_slice_sw u_slice_ne u_slice_se}

# DESIGN
# The slice links as its netlist, never as its Liberty view, so every path inside a slice is timed.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design omb_top]} {
  fail "omb_top does not link"
}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    fail "no instance $slice"
  }
}

# PARASITICS
# The top's SPEF first: read in this order, the timer joins each net across a slice edge at the
# slice pin. Read the other way, such a net kept no wire of either level (on top run 32's routed
# database, 0 fF on u_slice_nw's clk net against 7.08 fF from the two files).
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

# Each level's SPEF stops at the slice edge. Joined, a net across it is annotated in full; only such
# nets may be reported as partly annotated (the check of nets across the edges below then finds
# the part missing), and only drivers without loads may have no parasitics.
proc level_of {name} {
  return [expr {[regexp {^(u_slice_\w+)/} $name -> slice] ? $slice : "top"}]
}
# Unused inputs and the tree's dummy loads (clkload) drive nothing.
proc has_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0}]
  }
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set connected [$iterator next]
    if {![$connected is_hierarchical] && [$connected is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

set section ""
set unannotated {}
set partial 0
set inside_misses {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    if {[has_loads $driver]} {
      lappend unannotated $driver
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      fail "no pin $driver from the annotation report"
    }
    set levels {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set connected [$iterator next]
      if {![$connected is_hierarchical]} {
        dict set levels [level_of [get_full_name $connected]] 1
      }
    }
    $iterator finish
    if {[dict size $levels] < 2} {
      lappend inside_misses $driver
    }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unread line in the annotation report: $line"
  }
}
if {$section ne "partial"} {
  fail "no parasitic annotation report"
}
if {[llength $unannotated] > 0 || [llength $inside_misses] > 0} {
  fail "[llength $unannotated] drivers without parasitics ([lrange $unannotated 0 4]), [llength $inside_misses] nets inside one level partly annotated ([lrange $inside_misses 0 2])"
}
puts "parasitics: $partial nets across the slice edges partly annotated by either level"

# NETS ACROSS THE SLICE EDGES
# scripts/flat_edges.py lists each net across a slice edge with the sum of both levels' total
# capacitance, the part of it that the slice's SPEF couples at its port nodes, and each slice pin
# whose port has no net inside the slice. The timer leaves that coupling out when it joins the
# parts (on top run 32's routed database, u_slice_ne/result_word[62]: 0.875 fF against a sum of
# 0.932 fF, of which 0.055 fF couple at the port node). The timer's wire capacitance on each net
# must lie between the sum less that coupling and the sum, within 0.02 fF, so that no level's part
# is missing, and an open pin may have no cell pin inside its slice.
set edge_nets 0
set edge_misses {}
set open_misses {}
set worst_edge 0.0
set edges_file [open $::env(EDGES)]
foreach line [split [read $edges_file] "\n"] {
  if {[regexp {^net (\S+) ([0-9.]+) ([0-9]+) ([0-9.]+)$} $line -> name expected count coupling]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "no slice pin $name from $::env(EDGES)"
    }
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} {
      fail "no net on $name"
    }
    set wire [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
    set error [expr {$wire > $expected ? $wire - $expected : max(0.0, $expected - $coupling - $wire)}]
    if {$error > 0.02} {
      lappend edge_misses [format "%s %.3f fF for %.3f less %.3f" $name $wire $expected $coupling]
    }
    set worst_edge [expr {max($worst_edge, $error)}]
    incr edge_nets
  } elseif {[regexp {^open (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "no slice pin $name from $::env(EDGES)"
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set connected [$iterator next]
      if {![$connected is_hierarchical] && [level_of [get_full_name $connected]] eq [level_of $name]} {
        lappend open_misses "$name ([get_full_name $connected])"
      }
    }
    $iterator finish
  } elseif {[string trim $line] ne ""} {
    fail "unread line in $::env(EDGES): $line"
  }
}
close $edges_file
if {$edge_nets == 0} {
  fail "no net across a slice edge in $::env(EDGES)"
}
if {[llength $edge_misses] > 0 || [llength $open_misses] > 0} {
  fail "[llength $edge_misses] of $edge_nets nets across the slice edges without both levels' wire ([lrange $edge_misses 0 2]), [llength $open_misses] open slice pins with cells inside ([lrange $open_misses 0 2])"
}
puts [format "parasitics: %d nets across the slice edges carry both levels' wire, at most %.3f fF outside the files' bounds" \
  $edge_nets $worst_edge]

# CONSTRAINTS
# The top's SDC holds scan_en by case analysis only in a sign-off session, which SIGNOFF_MODE marks.
set ::env(SIGNOFF_MODE) $mode
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/omb_top_$mode.sdc
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# The register files have a typical view only, so their own delays take 10% each way, as in the slice.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# TIMING
proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return NaN
  }
  return [sta::time_sta_ui $seconds]
}
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
if {"NaN" in [list $setup_wns $hold_wns]} {
  fail "no constrained path in $mode at $corner"
}
# Every figure rests on the register file's typical view, so each is marked as an estimate.
set basis [list "register file typical view"]
if {$::env(PARASITICS) ne "extracted"} {
  lappend basis "$::env(PARASITICS) parasitics"
}
if {!$::env(CLOCK_TREE)} {
  lappend basis "ideal clocks"
}
set estimate ", estimate ([join $basis {, }])"
finding [expr {$setup_wns >= 0 ? "pass" : "FAIL"}] setup_${mode}_$corner \
  [format "WNS %.1f ps, TNS %.1f ps%s" $setup_wns $setup_tns $estimate]
finding [expr {$hold_wns >= 0 ? "pass" : "FAIL"}] hold_${mode}_$corner \
  [format "WNS %.1f ps, TNS %.1f ps%s" $hold_wns $hold_tns $estimate]

# CLOCKED REGISTERS
# Every register clock pin, of either clock, must see a rising edge in both modes. Where a clock
# arrives by its other edge alone, the timer reads an infinite rising arrival, and where no clock
# arrives at all, it reads 0 with no clock. Ask only once the search has run: asked first, it crashes.
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {[llength [get_property $pin clocks]] == 0 || ![string is double -strict $arrival]
      || [string match -nocase *inf* $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $clock_pins] == 0} {
  fail "no register clock pin in $mode"
}
finding [expr {[llength $unclocked] == 0 ? "pass" : "FAIL"}] clocked_${mode}_$corner \
  [format "%d of %d register clock pins without a rising clock arrival%s" [llength $unclocked] \
    [llength $clock_pins] [expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 2] {, }])" : ""}]]

# PORT BUDGETS
# Each slice port keeps 500 ps of the cycle outside the slice, counted from the mean clock arrival.
# An input is judged at its loads inside the slice, an output at its driver there.
set budget 500.0
set latency [expr {$::env(CLOCK_TREE) ? [mean_clock_arrival clk] : 0.0}]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set outside_late -1e9
set outside_early 1e9
set late_port ""
set early_port ""
set ports 0
set late_misses {}
set early_misses {}
set group_late {}
set group_early {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    set leaves {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {![$leaf is_hierarchical] && [string match $slice/* [get_full_name $leaf]] && ($input ? [$leaf is_load] : [$leaf is_driver])} {
        lappend leaves $leaf
      }
    }
    $iterator finish
    incr ports
    foreach leaf $leaves {
      set vertex [lindex [$leaf vertices] 0]
      set late_path [sta::vertex_worst_arrival_path $vertex max]
      set early_path [sta::vertex_worst_arrival_path $vertex min]
      if {$late_path eq "NULL" || $early_path eq "NULL"} {
        continue
      }
      set late [sta::time_sta_ui [$late_path arrival]]
      set early [sta::time_sta_ui [$early_path arrival]]
      if {$input} {
        set used_late [expr {$late - $latency}]
        set used_early [expr {$early - $latency}]
      } else {
        set slack_late [get_property $leaf slack_max]
        set slack_early [get_property $leaf slack_min]
        if {abs($slack_late) > 1e6 || abs($slack_early) > 1e6} {
          continue
        }
        set used_late [expr {$period + $latency - ($late + $slack_late)}]
        set used_early [expr {$latency - ($early - $slack_early)}]
      }
      # The worst use of each port group (the port's name without slice and index), for the log.
      regsub {\[[0-9]+\]$} [get_property $pin name] {} group
      if {![dict exists $group_late $group] || $used_late > [lindex [dict get $group_late $group] 0]} {
        dict set group_late $group [list $used_late [get_full_name $pin]]
      }
      if {![dict exists $group_early $group] || $used_early < [lindex [dict get $group_early $group] 0]} {
        dict set group_early $group [list $used_early [get_full_name $pin]]
      }
      if {$used_late > $budget} {
        dict set late_misses [get_full_name $pin] 1
      }
      if {$used_early < 0} {
        dict set early_misses [get_full_name $pin] 1
      }
      if {$used_late > $outside_late} {
        set outside_late $used_late
        set late_port [get_full_name $pin]
      }
      if {$used_early < $outside_early} {
        set outside_early $used_early
        set early_port [get_full_name $pin]
      }
    }
  }
}
if {$late_port eq ""} {
  fail "no timed path through a slice port"
}
# The ports over each budget, for the log.
puts "ports over the late budget: [join [lsort -dictionary [dict keys $late_misses]] { }]"
puts "ports under the early budget: [join [lsort -dictionary [dict keys $early_misses]] { }]"
foreach group [lsort [dict keys $group_late]] {
  lassign [dict get $group_late $group] late late_at
  lassign [dict get $group_early $group] early early_at
  puts [format "port group %-16s most outside %8.1f ps at %-36s least %8.1f ps at %s" $group $late $late_at $early $early_at]
}
if {$corner eq "slow"} {
  finding [expr {$outside_late <= $budget ? "pass" : "FAIL"}] budget_${mode}_late \
    [format "%d of %d slice ports use more than %.0f ps outside, the most %.1f ps at %s%s" \
      [dict size $late_misses] $ports $budget $outside_late $late_port $estimate]
} else {
  finding [expr {$outside_early >= 0 ? "pass" : "FAIL"}] budget_${mode}_early \
    [format "%d of %d slice ports use less than 0 ps outside, the least %.1f ps at %s%s" \
      [dict size $early_misses] $ports $outside_early $early_port $estimate]
}

# SHARED CLOCK ARRIVAL
# The top's tree taps each slice early by the slice's own insertion delay, so the registers at the
# slice ports and the spine's registers keep one mean arrival, within 50 ps (5% of the period).
# Every register is held to it, which covers the port registers of both levels.
if {!$::env(CLOCK_TREE)} {
  finding FAIL clock_arrival_$corner "no clock tree in the netlists, arrival not measured"
} else {
  # The rising edge alone: the worst arrival of either edge would be the falling one, half a
  # period later, on every register.
  set arrivals {}
  set levels {}
  foreach register [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $register arrival_max_rise]
    # Counted under clocked_MODE_CORNER
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
      continue
    }
    set name [get_full_name $register]
    dict set arrivals $name $arrival
    dict lappend levels [expr {[regexp {^(u_slice_\w+)/} $name -> slice] ? "slices" : "spine"}] $arrival
  }
  if {[dict size $arrivals] == 0} {
    fail "no register of clk has a rising clock arrival"
  }
  # The offsets count from the mean of the same late rising arrivals. The SDC helper's mean
  # (the port budgets' reference above) lies midway between early and late arrivals, so it sits
  # about one derate below these.
  set all_arrivals [dict values $arrivals]
  set register_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set worst 0.0
  set worst_register ""
  dict for {register arrival} $arrivals {
    if {abs($arrival - $register_mean) > $worst} {
      set worst [expr {abs($arrival - $register_mean)}]
      set worst_register $register
    }
  }
  set level_means {}
  foreach level {slices spine} {
    if {![dict exists $levels $level]} {
      fail "no $level register of clk has a clock arrival"
    }
    set values [dict get $levels $level]
    lappend level_means [format "%s %.1f ps" $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  finding [expr {$worst <= 50.0 ? "pass" : "FAIL"}] clock_arrival_$corner \
    [format "mean late arrival %.1f ps over %d registers (%s), furthest %.1f ps off at %s" \
      $register_mean [dict size $arrivals] [join $level_means {, }] $worst $worst_register]
}

sta::redirect_file_begin $::env(REPORT).paths
sta::report_line "mode $mode, corner $corner, parasitics $::env(PARASITICS)"
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

finish "FLAT TIMING $mode $corner" $::env(REPORT)
