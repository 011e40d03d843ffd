source [file join [file dirname [info script]] handoff_common.tcl]
require_files {LEVEL LEFS LEF MODEL} {LEFS LEF MODEL}
set level $::env(LEVEL)

# ABSTRACT
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {[catch {read_lef $::env(LEF)} message]} {
  fail "[file tail $::env(LEF)] does not read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "[file tail $::env(LEF)] has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType], not BLOCK"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set terms {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set terms [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "supply pins [lsort $supplies], expected VDD and VSS"
}

# MODEL AGAINST ABSTRACT
# write_timing_model lists the supplies as plain inputs.
if {[catch {read_liberty $::env(MODEL)} message]} {
  fail "[file tail $::env(MODEL)] does not read: $message"
}
set model_cell [get_lib_cells -quiet ${level}_slow/$level]
if {$model_cell eq ""} {
  fail "[file tail $::env(MODEL)] has no cell ${level}_slow/$level"
}
compare_with_model abstract $terms [model_signal_pins $model_cell]
puts [format "HANDOFF READ PASS: %s abstract, %d signal pins as in the slow model, supplies %s, %.3f x %.3f um" \
  $level [dict size $terms] [lsort $supplies] [expr {[$master getWidth] / double($micron)}] \
  [expr {[$master getHeight] / double($micron)}]]
