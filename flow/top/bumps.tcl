# Supply bumps over the top, each a square pad on the straps under it

# Bump centres of one rail, in microns. Both rails together stand on a lattice of half the
# pitch, centred on the die with every pad wholly on it; VDD takes its even rows and columns,
# VSS the odd ones.
proc bump_centres {rail} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set step [expr {$::bump_pitch / 2.0}]
  set columns [expr {int(($width - $::bump_pad) / $step)}]
  set rows [expr {int(($height - $::bump_pad) / $step)}]
  set x0 [expr {($width - $columns * $step) / 2.0}]
  set y0 [expr {($height - $rows * $step) / 2.0}]
  set parity [expr {$rail eq "VSS"}]
  set centres {}
  for {set column $parity} {$column <= $columns} {incr column 2} {
    for {set row $parity} {$row <= $rows} {incr row 2} {
      lappend centres [list [expr {$x0 + $column * $step}] [expr {$y0 + $row * $step}]]
    }
  }
  return $centres
}

# Feed points on the rail's straps of one layer under each pad: three along each strap, at
# the middle and near the ends of the pad. {layer x y} each, in microns.
proc bump_feeds {rail layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  set half [expr {$::bump_pad / 2.0}]
  set feeds {}
  foreach centre [bump_centres $rail] {
    lassign $centre x y
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      set left [expr {max($x_min, $x - $half)}]
      set right [expr {min($x_max, $x + $half)}]
      set bottom [expr {max($y_min, $y - $half)}]
      set top [expr {min($y_max, $y + $half)}]
      if {$left >= $right || $bottom >= $top} {
        continue
      }
      set middle_x [expr {($left + $right) / 2}]
      set middle_y [expr {($bottom + $top) / 2}]
      if {$x_max - $x_min < $y_max - $y_min} {
        set points [list [list $middle_x [expr {$bottom + 0.5}]] [list $middle_x $middle_y] [list $middle_x [expr {$top - 0.5}]]]
      } else {
        set points [list [list [expr {$left + 0.5}] $middle_y] [list $middle_x $middle_y] [list [expr {$right - 0.5}] $middle_y]]
      }
      foreach point $points {
        lappend feeds [list $layer {*}[lmap value $point {format %.3f $value}]]
      }
    }
  }
  return $feeds
}
