# Writes a copy of a slice floorplan with a turned macro, a pin on the wrong edge and no M6 band,
# which the floorplan check must reject.
read_db $::env(ODB)
set block [ord::get_db_block]

set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set height [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $height}] [expr {[$die yMin] + $height}]
    }
  }
  break
}

write_db $::env(DAMAGED)
