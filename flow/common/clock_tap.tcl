# CLOCK TAP
#   clock_tap master name net iterms x y
# Puts a buffer of the given dbMaster, named name, at (x, y) in database units, driven from the
# clock net net (a dbNet), and moves the given dbITerms onto its output net, name_net. A new net
# never takes its buffer's name: Verilog keeps instances and wires in one namespace, and sign-off's
# equivalence check stopped on top run 26b's netlist, where port_tap_0_0 named both. Returns the
# buffer. The caller brings the parasitics up to date.
proc clock_tap {master name net iterms x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm Y] connect $inner
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The mean location of the given dbITerms' instances, as {x y}.
proc clock_tap_centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
