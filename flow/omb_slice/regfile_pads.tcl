# REGISTER FILE SUPPLY PADS
# The register files' M4 supply bars are 96 nm tall, an even multiple of M4's 24 nm minimum, which
# M4.W.3 forbids; the file has no layout, so the only M4 that the GDS holds there is the M4 pad of
# each M5-to-M4 supply via, which the power grid cuts to the bar's height. Top run 26b's sign-off
# counted 496 M4.W.3 markers on them over one slice's register file 2. Each pad gets an M4 cover of
# its width and 120 nm (five minimum widths) on the same supply net, 12 nm over each side of the
# bar, with 648 nm left to the next bar. Run again, the step finds its covers and adds none.
set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set cover 60
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend files [$inst getBBox] }
}
if {![llength $files]} { utl::error FLW 9070 "No register file found for the supply pads." }
set added 0
set kept 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pads {}
  set covered {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m4} {
          dict set covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      lassign [$box getViaXY] x y
      set inside 0
      foreach file $files {
        if {$x > [$file xMin] && $x < [$file xMax] && $y > [$file yMin] && $y < [$file yMax]} { set inside 1; break }
      }
      if {!$inside} continue
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m4} continue
        lappend pads [list [expr {$x + [$shape xMin]}] [expr {$y - $cover}] [expr {$x + [$shape xMax]}] [expr {$y + $cover}]]
      }
    }
  }
  set new [lmap pad $pads {expr {[dict exists $covered $pad] ? [continue] : $pad}}]
  incr kept [expr {[llength $pads] - [llength $new]}]
  if {![llength $new]} continue
  set wire [odb::dbSWire_create $net ROUTED]
  foreach pad $new {
    odb::dbSBox_create $wire $m4 {*}$pad STRIPE
    incr added
  }
}
if {$added + $kept == 0} { utl::error FLW 9071 "No M5-to-M4 supply via found on a register file." }
utl::info FLW 9072 "Register file supply pads: $added M4 covers of 120 nm added, $kept already there."
