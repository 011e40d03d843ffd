# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE COVERS
# M5 and M6 straps belong to the spine and the channel, and the upper slices' band is left to the
# L2 bus. M7 over the slices is laid by the slice grid below. Covers over the slices keep the top
# grid off them. They would also keep the slices' M6 pins from their vias, so they go again before
# the slice grid is built in a second pass.
set block [ord::get_db_block]
set covers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M5 M6 M7} {
    lappend covers [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# TOP GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# pins.tcl keeps the south and north pins clear of these columns (0.24 to 0.552 um in every 5.4 um).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# M8 and M9 carry the four slices' current (90 mW each in their workload) as well as the spine's.
# Straps of 1.9 um (the deck allows at most 2 um) stand 1.1 um apart (1 um between wide edges),
# which puts a strap of each net every 6.0 um, 32% of each layer for each net. No signal uses M8
# or M9 at the top.
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock V6 arrays stand 34 nm apart and the deck wants 45, so the cuts go on an 80 nm pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The stock V8 arrays break the GDS wire check, so the cuts go on a 114 nm pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

# SLICE GRID
# The flow's own pdngen call builds this pass. The drop analysis draws a slice's current at the
# middle of each M6 supply pin and at the stub that ends each pin on the slice's outer edge. Every
# micron of M6 between a via and those points costs about 1.3 ohm. The slice's own M7 straps keep
# the top's pitch, shifted for each orientation so that one VSS and VDD pair starts 0.384 um either
# side of the pins' middle, and a second pair lands on the stubs.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -existing

set slice [[ord::get_db] findMaster omb_slice]
set units [$block getDbUnitsPerMicron]
set slice_width [expr {double([$slice getWidth]) / $units}]
set pin_middle ""
foreach port [$slice getMTerms] {
  if {[$port getName] ne "VDD"} continue
  foreach shape [[lindex [$port getMPins] 0] getGeometry] {
    if {[$shape xMax] - [$shape xMin] > 10 * $units} {
      set pin_middle [expr {double([$shape xMin] + [$shape xMax]) / 2 / $units}]
    }
  }
}
if {$pin_middle eq ""} {
  utl::error FLW 941 "no M6 supply strap in the slice abstract"
}

set pair [expr {2 * 0.544 + 0.224}]
foreach orient {R0 MY} middle [list $pin_middle [expr {$slice_width - $pin_middle}]] \
  edge [list 0.0 [expr {$slice_width - $pair}]] {
  define_pdn_grid -name slice_$orient -macro -cells omb_slice -orient $orient -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid slice_$orient -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 \
    -offset [expr {fmod($middle - 0.384, 10.8)}]
  add_pdn_stripe -grid slice_$orient -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset $edge \
    -number_of_straps 1
  add_pdn_connect -grid slice_$orient -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid slice_$orient -layers {M7 M8}
}
