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
