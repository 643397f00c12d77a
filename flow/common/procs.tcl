# Procedures used by the floorplans of both levels

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc row_size {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Free tracks of a layer along one edge, in microns, away from supply straps
proc free_tracks {layer from to blocked} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set tracks {}
  foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {$position / double($dbu)}]
    if {$position < $from || $position > $to} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$position > [lindex $interval 0] && $position < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Ports matching a pattern, bus bits in ascending order
proc ports_in_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Groups of pins spread evenly over the free tracks of a span of one edge, a gap of
# empty tracks between groups
proc place_pin_groups {edge layer groups from to blocked {gap 4}} {
  set names {}
  set group_ends {}
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      foreach name [ports_in_order $pattern] {
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
        }
      }
    }
    lappend group_ends [llength $names]
  }
  set tracks [free_tracks $layer $from $to $blocked]
  set slots [expr {[llength $names] + $gap * ([llength $group_ends] - 1)}]
  if {$slots > [llength $tracks]} {
    error "[llength $names] pins do not fit on [llength $tracks] free $layer tracks of the $edge edge"
  }
  set step [expr {double([llength $tracks] - 1) / max($slots - 1, 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slot 0
  set index 0
  foreach name $names {
    if {$index > 0 && [lsearch -exact $group_ends $index] >= 0} {
      incr slot $gap
    }
    set track [lindex $tracks [expr {int(round($slot * $step))}]]
    switch $edge {
      bottom { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
      top    { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr slot
    incr index
  }
  return [llength $names]
}

# x (vertical layer) or y (horizontal) ranges of the supply straps on a layer, widened by a clearance
proc strap_ranges {layer clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ranges {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set range [list [$box xMin] [$box xMax]]
        } else {
          set range [list [$box yMin] [$box yMax]]
        }
        dict set ranges $range 1
      }
    }
  }
  set widened {}
  foreach range [dict keys $ranges] {
    lappend widened [list [expr {[lindex $range 0] / double($dbu) - $clearance}] \
      [expr {[lindex $range 1] / double($dbu) + $clearance}]]
  }
  return $widened
}

# Rows that cross a strip of the core, with the cells already standing in each:
# {row x_min x_max {{left right} ...}}, in database units
proc strip_rows {x_min x_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_min [expr {round($x_min * $dbu)}]
  set x_max [expr {round($x_max * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x_min && [$box xMin] < $x_max} {
      set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
      lappend rows [list $row [expr {max($x_min, [$box xMin])}] [expr {min($x_max, [$box xMax])}] $used]
    }
  }
  return $rows
}

# A cell fixed in the free room nearest a point (microns), searched row by row outward from
# the nearest row, with a site between neighbours. The strip's rows are passed by name and
# take the cell. A flop is given the room of its scan twin.
proc place_near {inst rows_name x y} {
  upvar $rows_name rows
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  set width [[expr {$twin ne "" ? [[ord::get_db] findMaster $twin] : $master}] getWidth]
  set order {}
  set index 0
  foreach entry $rows {
    set box [[lindex $entry 0] getBBox]
    lappend order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}] $index]
    incr index
  }
  foreach pair [lsort -integer -index 0 $order] {
    set index [lindex $pair 1]
    lassign [lindex $rows $index] row x_min x_max used
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set first [expr {$origin + (($x_min - $origin + $site - 1) / $site) * $site}]
    set last [expr {$origin + (($x_max - $origin) / $site) * $site - $width}]
    set start [expr {$origin + (($target_x - $width / 2 - $origin) / $site) * $site}]
    set start [expr {min(max($start, $first), $last)}]
    for {set offset 0} {$start - $offset >= $first || $start + $offset <= $last} {incr offset $site} {
      foreach candidate [list [expr {$start - $offset}] [expr {$start + $offset}]] {
        if {$candidate < $first || $candidate > $last} {
          continue
        }
        set clear 1
        foreach interval $used {
          if {$candidate < [lindex $interval 1] + $site && $candidate + $width + $site > [lindex $interval 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lset rows $index 3 [concat $used [list [list $candidate [expr {$candidate + $width}]]]]
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "no room for [$inst getName] near ($x, $y)"
}
