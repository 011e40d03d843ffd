# ROUTED MIDPOINT
#   route_midpoint net driver_iterm load_iterm
# The point halfway along a routed net's wire on the way from the driver's pin to the load's pin,
# as {x y length} in database units (length is that way's whole length), or {} when the net has
# no wire or the wire does not join the two pins. A net that goes round a macro is far longer than
# the straight line between its pins, so a repeater placed on the straight line can land beyond
# the detour's far side. The detailed router writes each segment as a path of its own, so the
# segments are joined where they meet, a via joining two layers at one point.
proc route_midpoint {net driver load} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set nodes {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set nodes $point 1
      if {$last ne "" && $last ne $point} { lappend segments [list $last $point] }
      set last $point
    }
  }
  if {[dict size $nodes] == 0} { return {} }
  # Each segment is cut at every point that lies on it.
  set edges {}
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on {}
    foreach point [dict keys $nodes] {
      lassign $point x y
      if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)
          && ($ax == $bx ? $x == $ax : $y == $ay)} {
        lappend on [list [expr {abs($x - $ax) + abs($y - $ay)}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set k 1} {$k < [llength $on]} {incr k} {
      lassign [lindex $on [expr {$k - 1}]] d0 p0
      lassign [lindex $on $k] d1 p1
      dict lappend edges $p0 [list $p1 [expr {$d1 - $d0}]]
      dict lappend edges $p1 [list $p0 [expr {$d1 - $d0}]]
    }
  }
  # The wire's point nearest each pin stands for the pin.
  set ends {}
  foreach iterm [list $driver $load] {
    lassign [$iterm getAvgXY] found ix iy
    set best {}
    set best_distance 0
    foreach point [dict keys $nodes] {
      lassign $point x y
      set distance [expr {abs($x - $ix) + abs($y - $iy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  # Shortest way over the wire's points (a routed net may hold a loop).
  set distance [dict create $start 0]
  set parent [dict create $start {}]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $distance $goal]} { return {} }
  set total [dict get $distance $goal]
  set half [expr {$total / 2.0}]
  set node $goal
  while {[dict get $parent $node] ne "" && [dict get $distance [dict get $parent $node]] > $half} {
    set node [dict get $parent $node]
  }
  set previous [dict get $parent $node]
  if {$previous eq ""} { return [list {*}$node $total] }
  lassign $previous px py
  lassign $node x y
  set span [expr {abs($x - $px) + abs($y - $py)}]
  set fraction [expr {$span > 0 ? ($half - [dict get $distance $previous]) / double($span) : 0}]
  list [expr {round($px + ($x - $px) * $fraction)}] [expr {round($py + ($y - $py) * $fraction)}] $total
}
