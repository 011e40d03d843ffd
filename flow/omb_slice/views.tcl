# DESIGN
# One corner a session. With several loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output.
set corner $::env(CORNERS)
set source $::env(VIEWS_SOURCE)
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}

# From the clock tree on, the clock is propagated and the port delays count from the registers'
# mean arrival, so that the views carry the tree's insertion delay.
if {$source ne "3_place"} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The ports' driving cells and the outputs' load are left out, because write_timing_model counts
# them into every arc, and the top times its own drivers and loads.
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
set lib $::env(RESULTS_DIR)/omb_slice_$corner.lib
write_timing_model -library_name omb_slice_$corner -cell_name omb_slice $lib
utl::info FLW 9030 "Wrote omb_slice_$corner.lib from $source.odb."

# EARLY PATH IN THE FAST VIEW
# write_timing_model gives each clock-to-output arc one table, from the late path, and no derate.
# The fast view serves hold at the top, so each such table is lowered by the port's late less
# early arrival in this session, without derates (the top applies its own), for each output edge.
# The early path differs from the late one here by the pins' minimum against maximum capacitance
# (8.7 ps at result_word[11] on slice run 16's hold trim). With the output load left out as well,
# that table starts at 207.9 ps instead of 229.8 ps, and the top, read through it on top run 32's
# routed database with sign-off's FF extraction, times hold into the spine's station at 8.3 ps
# where flat timing reads 9.7 ps and the earlier view read 28.1 ps. The typical view keeps the
# late path, for setup at TT.
if {$corner eq "fast"} {
  unset_timing_derate
  set lower [dict create]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        if {$early > $late} { utl::error FLW 9035 "$name $edge: early arrival $early after late $late." }
        dict set lower $name $edge [expr {$late - $early}]
      }
    }
  }
  set in [open $lib]
  set text [read $in]
  close $in
  set out [open $lib w]
  set pin ""
  set clocked 0
  set table ""
  set arcs 0
  set lowered 0
  set most 0.0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} { set pin $name; set clocked 0 }
    if {[regexp {^\s*timing\(\)} $line]} { set clocked 0 }
    if {[regexp {^\s*timing_type : rising_edge\s*;} $line]} { set clocked 1; incr arcs }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {}
    if {$clocked && $table in {cell_rise cell_fall} \
        && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $lower $pin $edge]} {
        utl::error FLW 9036 "No early and late arrival at $pin ($edge) for its clock-to-output table."
      }
      set shift [dict get $lower $pin $edge]
      set most [expr {max($most, $shift)}]
      set lowered_values {}
      foreach value [split $values ","] {
        lappend lowered_values [format "%.5f" [expr {[string trim $value] - $shift}]]
      }
      set line "$head[join $lowered_values ,]$tail"
      incr lowered
      set table ""
    }
    puts $out $line
  }
  close $out
  if {$arcs == 0 || $lowered != 2 * $arcs} {
    utl::error FLW 9038 "Lowered $lowered tables on $arcs clock-to-output arcs, not two on each."
  }
  utl::info FLW 9037 [format "Lowered %d clock-to-output tables of the fast view to the early path, the most by %.1f ps." \
    $lowered $most]
}

if {$corner ne "slow"} { exit }

# MEAN CLOCK INSERTION
# The top aims each slice clock pin at its own registers' mean arrival less this delay, the mean
# rising arrival at the slice's register clock pins (the SDC helper's, midway between early and
# late), since the view's min and max clock-tree paths bound the registers without telling where
# most of them sit. A placed slice has no tree and writes 0.
set insertion [mean_clock_arrival clk]
set insertion_file [open $::env(RESULTS_DIR)/omb_slice_clock_insertion.txt w]
puts $insertion_file [format "clk %.1f" $insertion]
close $insertion_file
utl::info FLW 9034 [format "Slice registers' mean clock insertion %.1f ps from %s.odb." $insertion $source]

# ABSTRACT
# The stock abstract covers every occupied layer, M6 included. The band's M6 belongs to the top,
# so the cover on M6 is cut back to the rows outside the band, and inside it only the supply
# straps stay blocked.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band_low ""
set band_high ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  set low [expr {[$box yMin] / double($micron)}]
  set high [expr {[$box yMax] / double($micron)}]
  set band_low [expr {$band_low eq "" ? $low : min($band_low, $low)}]
  set band_high [expr {$band_high eq "" ? $high : max($band_high, $high)}]
}
if {$band_low eq ""} { utl::error FLW 9031 "No M6 obstruction marks the band." }

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      set low [expr {[$wire yMin] / double($micron)}]
      set high [expr {[$wire yMax] / double($micron)}]
      if {$high > $band_low && $low < $band_high} {
        lappend straps [list [expr {[$wire xMin] / double($micron)}] $low \
          [expr {[$wire xMax] / double($micron)}] $high]
      }
    }
  }
}

set lef $::env(RESULTS_DIR)/omb_slice.lef
write_abstract_lef -bloat_occupied_layers $lef.full

set in [open $lef.full]
set out [open $lef w]
set layer ""
set cut 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s+OBS} $line]} { set layer OBS }
  if {$layer ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} { set layer $name }
  if {$layer eq "M6" && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    puts $out [format "%sRECT  %g %g %g %g ;" $indent $x0 $y0 $x1 $band_low]
    puts $out [format "%sRECT  %g %g %g %g ;" $indent $x0 $band_high $x1 $y1]
    foreach strap $straps {
      puts $out [format "%sRECT  %g %g %g %g ;" $indent {*}$strap]
    }
    incr cut
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $lef.full
if {$cut != 1} { utl::error FLW 9032 "Expected one M6 cover in the abstract, found $cut." }

# TRACKS LEFT IN THE BAND
# A track is open when a minimum-width wire on it keeps the minimum spacing to the cover and the
# wide-metal spacing (0.072 um) to every strap.
set layer [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$layer getWidth] / 2.0 / $micron}]
set spacing [expr {[$layer getSpacing] / double($micron)}]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set total 0
set open 0
for {set track 0} {$track < $count} {incr track} {
  set y [expr {($origin + $track * $step) / double($micron)}]
  if {$y - $half_width < $band_low + $spacing || $y + $half_width > $band_high - $spacing} continue
  incr total
  set clear 1
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y + $half_width > $y0 - 0.072 && $y - $half_width < $y1 + 0.072} { set clear 0 }
  }
  incr open $clear
}
utl::info FLW 9033 [format "Band %.3f to %.3f um: %d M6 strap shapes, %d of %d tracks open." \
  $band_low $band_high [llength $straps] $open $total]
