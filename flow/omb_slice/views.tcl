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
# The ports' driving cell is left out, because write_timing_model counts it into every arc and
# the top times its own drivers.
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name omb_slice_$corner -cell_name omb_slice \
  $::env(RESULTS_DIR)/omb_slice_$corner.lib
utl::info FLW 9030 "Wrote omb_slice_$corner.lib from $source.odb."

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
