source [file join [file dirname [info script]] handoff_common.tcl]
require_files {LEVEL CORNER LIBS MODEL NETLIST SPEF SDC} {LIBS MODEL NETLIST SPEF SDC}
set level $::env(LEVEL)
set corner $::env(CORNER)

# LIBERTY
# At the top, the slice's hand-off model of this corner stands in LIBS, so each slice links as it.
foreach library $::env(LIBS) {
  read_liberty $library
}
if {[catch {read_liberty $::env(MODEL)} message]} {
  fail "[file tail $::env(MODEL)] does not read: $message"
}
set model ${level}_$corner
set model_cell [get_lib_cells -quiet $model/$level]
if {$model_cell eq ""} {
  fail "[file tail $::env(MODEL)] has no cell $model/$level"
}

# NETLIST
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  fail "$level does not link"
}
if {$level eq "omb_top"} {
  set slices [get_cells -quiet -filter "ref_name == omb_slice" *]
  if {[llength $slices] != 4} {
    fail "[llength $slices] instances link to the omb_slice model, expected 4"
  }
}

# MODEL AGAINST NETLIST
# Every port bit of the netlist is a pin of the model with its direction, and the model has no
# other signal pin. write_timing_model lists the supplies as plain inputs.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
compare_with_model netlist $ports [model_signal_pins $model_cell]

# PARASITICS
# Only drivers without loads (unused outputs, the tree's dummy loads) may lack parasitics.
if {![read_spef $::env(SPEF)]} {
  fail "[file tail $::env(SPEF)] does not read"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set counted {}
set missing {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counted unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counted partial $count
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set connected [$iterator next]
        if {![$connected is_hierarchical] && [$connected is_load]} {
          incr loads
        }
      }
      $iterator finish
    }
    if {$section eq "partial" || $loads > 0 || $pin eq "NULL"} {
      lappend missing "$section $name"
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {![dict exists $counted unannotated] || ![dict exists $counted partial]} {
  fail "no annotation summary from report_parasitic_annotation"
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads lack parasitics: [lrange $missing 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING
proc worst {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text -> slack]} {
    fail "unparsed $side slack: [string trim $text]"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
puts [format "HANDOFF READ PASS: %s %s, %d ports, model %s, setup %s, hold %s, drivers without loads and parasitics %d" \
  $level $corner [dict size $ports] $model $setup $hold \
  [dict get $counted unannotated]]
