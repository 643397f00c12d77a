# Revision code: each bit's tie pair and buffer side by side in one row, fixed near where the
# placer put the buffer, so that a metal-only change can move the buffer's input to the other tie

set block [ord::get_db_block]

# Fixed cells, slices with their halos, and each pair once it stands
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend fixed [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set revision_bits 0
foreach buffer [$block getInsts] {
  if {![string match *g_revision*u_bit.u_keep [$buffer getName]]} {
    continue
  }
  set prefix [string range [$buffer getName] 0 end-6]
  set group [list [$block findInst ${prefix}u_tie_high] [$block findInst ${prefix}u_tie_low] $buffer]
  if {"NULL" in $group} {
    error "revision bit $prefix has lost a cell"
  }
  set width [tcl::mathop::+ {*}[lmap inst $group {[$inst getMaster] getWidth}]]
  set target_x [[$buffer getBBox] xMin]
  set target_y [expr {([[$buffer getBBox] yMin] + [[$buffer getBBox] yMax]) / 2}]

  # Rows by distance from the buffer, and in each the free start nearest it on the site grid
  set order {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    lappend order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $row]
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $order] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    set start [expr {$first + (($target_x - $first) / $site) * $site}]
    set start [expr {min(max($start, $first), $last)}]
    for {set offset 0} {$offset < 40 * 1000 && !$placed} {incr offset $site} {
      foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$x < $first || $x > $last} {
          continue
        }
        set clear 1
        foreach obstacle $fixed {
          lassign $obstacle x_min y_min x_max y_max
          if {$x < $x_max && $x + $width > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend fixed [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
          foreach inst $group {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
          }
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no room for revision bit $prefix"
  }
  incr revision_bits
}
if {$revision_bits != 8} {
  error "$revision_bits revision bits found, 8 expected"
}
puts "Revision: 8 tie pairs placed beside their buffers"
