# Shared by the hand-off read-back scripts (handoff_abstract.tcl, handoff_timing.tcl).

proc fail {message} {
  puts "HANDOFF READ FAIL: $message"
  exit 1
}

# Each variable is set and each file that it names exists.
proc require_files {variables files_of} {
  foreach variable $variables {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }
  foreach variable $files_of {
    foreach file $::env($variable) {
      if {![file exists $file]} {
        fail "no file $file"
      }
    }
  }
}

# The model's signal pins and their directions. write_timing_model lists the supplies as plain
# inputs, so VDD and VSS are left out, as are the bus pins, whose bits are pins of their own.
proc model_signal_pins {model_cell} {
  set pins {}
  foreach pin [get_lib_pins -of_objects $model_cell] {
    set name [get_name $pin]
    if {![$pin is_bus] && $name ni {VDD VSS}} {
      dict set pins $name [get_property $pin direction]
    }
  }
  return $pins
}

# Fails unless the pins of the view named where (name to direction) are the model's signal pins
# with the same directions.
proc compare_with_model {where expected pins} {
  set misses {}
  dict for {name direction} $expected {
    if {![dict exists $pins $name]} {
      lappend misses "$name missing in the model"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend misses "$name $direction in the $where, [dict get $pins $name] in the model"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $expected $name]} {
      lappend misses "$name only in the model"
    }
  }
  if {[llength $misses]} {
    fail "$where and model differ at [llength $misses] pins: [lrange $misses 0 4]"
  }
}
