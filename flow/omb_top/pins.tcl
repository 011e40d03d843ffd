set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

set slice [[ord::get_db] findMaster omb_slice]
set slice_height [expr {double([$slice getHeight]) / $units}]
set spine_middle [expr {$die_width / 2}]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins go on tracks at a fixed step, centred on the given point of the edge. They are left fixed,
# because the placement stage no longer sees this script and runs the pin placer on pins that are
# only placed.
#
# On the south and north edges a pin keeps 0.12 um clear of the columns of the top grid's M5
# supply pairs (pdn.tcl: 0.24 to 0.552 um in every 5.4 um, the first strap centred on its offset).
# pdngen cuts a strap back where it meets a pin: in top run 26b all but one VSS strap at the spine's
# foot stopped 0.64 um above the die edge, short of the core's first VSS rail, which had one via over
# the spine's width. Sign-off's drop analysis (on a copy of run 26b's final database whose 610 nets
# named after their drivers were renamed) read 26.7 mV
# (3.8%) on that rail at the foot of the spine against 15.4 mV, with VDD and the rest of the die
# within the limit. A trial of this script and pdn.tcl on top run 27's floorplan cut back every
# strap with a pin edge 0.096 um from it and none at 0.12 um, and gave that rail 13 vias, as on the
# other rails.
set ::pin_strap_columns {0.24 0.552 5.4}
set ::pin_strap_clear [expr {0.012 + 0.12}]
proc strap_free {position} {
  lassign $::pin_strap_columns low high period
  set clear $::pin_strap_clear
  set phase [expr {fmod($position - $low + $clear, $period)}]
  expr {$phase < 0 || $phase >= $high - $low + 2 * $clear}
}

proc place_edge {names edge layer offset pitch step middle} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $units}]
  set die_height [expr {double([$die yMax]) / $units}]
  set horizontal [expr {$edge in {south north}}]
  lassign $::pin_strap_columns low high period
  set share [expr {$horizontal ? 1.0 - ($high - $low + 2 * $::pin_strap_clear + $pitch * $step) / $period : 1.0}]
  set span [expr {([llength $names] - 1) * $pitch * $step / $share}]
  set position [expr {$offset + $pitch * round(($middle - $span / 2 - $offset) / $pitch)}]
  set first ""
  foreach name $names {
    while {$horizontal && ![strap_free $position]} {
      set position [expr {$position + $pitch}]
    }
    switch $edge {
      south {set location [list $position 0]; set size {0.024 0.24}}
      north {set location [list $position $die_height]; set size {0.024 0.24}}
      west {set location [list 0 $position]; set size {0.24 0.032}}
      east {set location [list $die_width $position]; set size {0.24 0.032}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    if {$first eq ""} { set first $position }
    set last $position
    set position [expr {$position + $pitch * $step}]
  }
  utl::info FLW 946 [format "%d %s pins from %.3f to %.3f um, centred on %.3f um." [llength $names] $edge \
    $first $last $middle]
}

# SOUTH EDGE
# From west to east the left slices' chains, the register port, the triangle port, clocks and test controls,
# the micromap port, the spine's chains and the right slices' chains, at the foot of the spine.
# Every third M5 track, less those beside the supply straps, spreads the 423 pins over 67.4 um of
# the spine's foot.
set south {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend south reg_rst_n reg_clk csr_req csr_we csr_ack
lappend south {*}[bits csr_addr 8] {*}[bits csr_wdata 32] {*}[bits csr_rdata 32]
lappend south tri_valid tri_ready {*}[bits tri_data 128]
lappend south rst_n clk scan_en test_mode
lappend south omm_valid omm_ready {*}[bits omm_data 128]
foreach bit {32 33 34 35 36 37 38 39 40 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  lappend south "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_edge $south south M5 0.012 0.048 3 $spine_middle

# NORTH EDGE
set north [list tex_valid tex_ready tex_last {*}[bits tex_data 256]]
place_edge $north north M5 0.012 0.048 3 $spine_middle

# L2 BUS
# The bus crosses the upper slices on M6 inside the band that they keep free, the middle third of
# their height. Packed on every fourth track, the pins met the band's supply straps and left the
# band over the slices on M7 in global routing (top-grt-14). Each pin now stands on an M6 track
# that keeps the wide-metal spacing (0.072 um) to every M6 shape of the slice's abstract, and the
# pins are spread evenly over those tracks, so that each net runs straight along its own track.
set slice_y [expr {$die_height - $slice_height}]
set blocked {}
foreach box [$slice getObstructions] {
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend blocked [list [expr {$slice_y + [$box yMin] / double($units)}] [expr {$slice_y + [$box yMax] / double($units)}]]
}
set open {}
for {set track 0} {0.016 + $track * 0.064 < $die_height} {incr track} {
  set y [expr {0.016 + $track * 0.064}]
  if {$y < $slice_y + 1.0 || $y > $die_height - 1.0} continue
  set clear 1
  foreach range $blocked {
    lassign $range low high
    if {$y + 0.016 > $low - 0.072 && $y - 0.016 < $high + 0.072} { set clear 0 }
  }
  if {$clear} { lappend open $y }
}

foreach {edge names} [list west [list l2_in_valid {*}[bits l2_in_data 72]] east [list l2_out_valid {*}[bits l2_out_data 72]]] {
  if {[llength $open] < [llength $names]} {
    utl::error FLW 931 "[llength $open] open M6 tracks in the band for [llength $names] L2 pins"
  }
  set last [expr {[llength $names] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set y [lindex $open [expr {round($index * ([llength $open] - 1) / double($last))}]]
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    place_pin -pin_name [lindex $names $index] -layer M6 -location [list $x $y] -pin_size {0.24 0.032} \
      -force_to_die_boundary
  }
}
utl::info FLW 932 [format "L2 pins spread over %d open M6 tracks from %.3f to %.3f um." \
  [llength $open] [lindex $open 0] [lindex $open end]]
