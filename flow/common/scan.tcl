# The kit's scan flop has more pins than the flop it replaces, so odb's swapMaster refuses it.
# Each flop is rebuilt under its own name and keeps its nets, size, threshold and place.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 9001 "Swapped $swapped flops for scan flops."
}

# One chain for each bit of scan_in. The flops are cut into as many horizontal stripes, and each
# chain runs out along the lower half of its stripe and back along the upper half, so that both
# of its ends lie near the pins. The chain then takes the scan_out net from its tie cell.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set chains [llength $inputs]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set out [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 1 [lrange $stripe $half end]]

    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach entry [concat $out $back] {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }

    set tied [[$block findBTerm scan_out\[$chain\]] getNet]
    while {1} {
      set driver [lindex [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} break
      set tied [[[$driver getInst] findITerm A] getNet]
    }
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    foreach bterm [$tied getBTerms] { $bterm connect $net }
    if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
    odb::dbNet_destroy $tied
    utl::info FLW 9002 "Chain $chain holds [llength $stripe] flops."
  }
}
