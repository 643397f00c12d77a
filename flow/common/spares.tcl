# Spare cell clusters, placed after the scan stitch and legalized with the rest

set spare_prefix spare_

# Cells of a cluster by kind, master and the tie of their inputs. Each input is held at the value
# that leaves the gate's other inputs in control, so a change can use a NAND2 as an inverter or
# an OAI22 as a NOR2. The flop takes the design's scan flop, and the hold cell is the delay cell
# of the top's hold repair.
set spare_cells {
  inv0   INVx2_ASAP7_75t_L    low
  inv1   INVx2_ASAP7_75t_L    low
  nand0  NAND2x1_ASAP7_75t_L  high
  nand1  NAND2x1_ASAP7_75t_L  high
  nor0   NOR2x1_ASAP7_75t_L   low
  nor1   NOR2x1_ASAP7_75t_L   low
  aoi0   AOI22x1_ASAP7_75t_L  low
  oai0   OAI22x1_ASAP7_75t_L  high
  xor0   XOR2x2_ASAP7_75t_L   low
  ao0    AO21x1_ASAP7_75t_L   low
  buf0   BUFx8_ASAP7_75t_L    low
  hold0  HB4xp67_ASAP7_75t_L  low
  flop0  scan                 low
}

# Width of a cluster's rows before legalization (um)
set spare_cluster_width 2.16

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The scan flop that most of the design's registers use
proc spare_flop_master {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![string match $::spare_prefix* [$inst getName]]} {
      dict incr counts $master
    }
  }
  if {[dict size $counts] == 0} {
    error "no scan flop to copy for the spare clusters"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc spare_masters {} {
  set masters {}
  dict set masters tiehi0 [[ord::get_db] findMaster [lindex $::tie_high 0]]
  dict set masters tielo0 [[ord::get_db] findMaster [lindex $::tie_low 0]]
  foreach {kind name tie} $::spare_cells {
    if {$name eq "scan"} {
      set name [spare_flop_master]
    }
    dict set masters $kind [[ord::get_db] findMaster $name]
  }
  dict for {kind master} $masters {
    if {$master eq "NULL"} {
      error "no master for the spare $kind"
    }
  }
  return $masters
}

# Offsets of the cells in a cluster packed in rows (database units), and its size (um)
proc spare_layout {masters} {
  set limit [spare_dbu $::spare_cluster_width]
  set offsets {}
  set cursor 0
  set line 0
  set width 0
  dict for {kind master} $masters {
    set cell [$master getWidth]
    if {$cursor > 0 && $cursor + $cell > $limit} {
      incr line
      set cursor 0
    }
    dict set offsets $kind [list $cursor [expr {$line * [$master getHeight]}]]
    set cursor [expr {$cursor + $cell}]
    set width [expr {max($width, $cursor)}]
  }
  set height [expr {($line + 1) * [[lindex [dict values $masters] 0] getHeight]}]
  return [list $offsets [spare_um $width] [spare_um $height]]
}

# Boxes that no cluster may reach (um): blocks and macros with their halos, and blockages
proc spare_keepouts {margin_x margin_y} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set halo_box [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $halo_box west south east north
    lappend boxes [list [expr {[spare_um [expr {[$box xMin] - $west}]] - $margin_x}] \
      [expr {[spare_um [expr {[$box yMin] - $south}]] - $margin_y}] \
      [expr {[spare_um [expr {[$box xMax] + $east}]] + $margin_x}] \
      [expr {[spare_um [expr {[$box yMax] + $north}]] + $margin_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[spare_um [$box xMin]] - $margin_x}] [expr {[spare_um [$box yMin]] - $margin_y}] \
      [expr {[spare_um [$box xMax]] + $margin_x}] [expr {[spare_um [$box yMax]] + $margin_y}]]
  }
  return $boxes
}

proc spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# A grid point that falls into a keep-out moves sideways to the nearer free edge of it
proc spare_clear_point {x y boxes core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  for {set step 0} {$step < 8} {incr step} {
    set box [spare_blocked $x $y $boxes]
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set candidates {}
    foreach candidate [list $x0 $x1] {
      if {$candidate > $core_x0 && $candidate < $core_x1} {
        lappend candidates [list [expr {abs($candidate - $x)}] $candidate]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    set x [lindex [lsort -real -index 0 $candidates] 0 1]
  }
  error [format "no free place for a spare cluster near (%.1f, %.1f)" $x $y]
}

# Core, and the band between the rows of blocks (um)
proc spare_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
}

proc spare_block_extent {} {
  lassign [spare_core] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set south $y0
  set north $y1
  set west $x1
  set east $x0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[spare_um [expr {([$box yMin] + [$box yMax]) / 2}]] < $middle} {
      set south [expr {max($south, [spare_um [$box yMax]])}]
    } else {
      set north [expr {min($north, [spare_um [$box yMin]])}]
    }
    set west [expr {min($west, [spare_um [$box xMin]])}]
    set east [expr {max($east, [spare_um [$box xMax]])}]
  }
  return [list $west $south $east $north]
}

# Registers near a point, and the clock that most of them use
proc spare_registers {} {
  set registers {}
  dict for {clock flops} [scan_flops_by_clock [ord::get_db_block]] {
    foreach flop $flops {
      lassign [inst_center $flop] x y
      lappend registers [list [spare_um $x] [spare_um $y] $clock $flop]
    }
  }
  return $registers
}

proc spare_majority {clocks} {
  set counts {}
  foreach clock $clocks {
    dict incr counts $clock
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc spare_neighbour_clock {x y registers count} {
  set distances [lmap register $registers {
    list [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}] [lindex $register 2]
  }]
  return [spare_majority [lmap entry [lrange [lsort -real -index 0 $distances] 0 $count-1] {lindex $entry 1}]]
}

# Places of the clusters: {row column x y clock}, clock empty where the neighbours decide
proc spare_grid_places {rows columns} {
  lassign [spare_core] x0 y0 x1 y1
  set places {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend places [list $row $column [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] ""]
    }
  }
  return $places
}

# Along the spine, on odd columns; even columns lie midway between them and take the extra
# clusters where the registers of a dense group gather (within their middle half, and the
# midpoint nearest their median); the pass-through columns get one at each end, on rows 0 and 2.
proc spare_spine_places {pitch dense inset registers} {
  lassign [spare_core] x0 y0 x1 y1
  lassign [spare_block_extent] west south east north
  set count [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set step [expr {($x1 - $x0) / $count}]
  set y [expr {($south + $north) / 2}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [list 1 [expr {2 * $index + 1}] [expr {$x0 + ($index + 0.5) * $step}] $y ""]
  }

  foreach {group patterns} $dense {
    set members {}
    foreach register $registers {
      set name [string map {\\ {}} [[lindex $register 3] getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members $register
          break
        }
      }
    }
    if {[llength $members] == 0} {
      error "no registers match the dense spare group $group ($patterns)"
    }
    set xs [lsort -real [lmap member $members {lindex $member 0}]]
    set ys [lsort -real [lmap member $members {lindex $member 1}]]
    set last [expr {[llength $xs] - 1}]
    set low [lindex $xs [expr {$last / 4}]]
    set high [lindex $xs [expr {3 * $last / 4}]]
    set median [lindex $xs [expr {$last / 2}]]
    set quarter [expr {($north - $south) / 4}]
    set group_y [expr {min(max([lindex $ys [expr {$last / 2}]], $south + $quarter), $north - $quarter)}]
    set clock [spare_majority [lmap member $members {lindex $member 2}]]
    set nearest [expr {round(($median - $x0) / $step) * 2}]
    for {set index 1} {$index < $count} {incr index} {
      set column [expr {2 * $index}]
      set x [expr {$x0 + $index * $step}]
      if {($x >= $low && $x <= $high) || $column == $nearest} {
        if {[lsearch -index 1 -exact -integer $places $column] < 0} {
          lappend places [list 1 $column $x $group_y $clock]
        }
      }
    }
  }

  foreach x [list [expr {($x0 + $west) / 2}] [expr {($east + $x1) / 2}]] column [list 0 [expr {2 * $count}]] {
    lappend places [list 0 $column $x [expr {$y0 + $inset}] ""]
    lappend places [list 2 $column $x [expr {$y1 - $inset}] ""]
  }
  return $places
}

# One cluster: its cells packed in rows about the point and left to the legalizer, inputs on
# the cluster's own tie cells, the flop on the clock's root net
proc create_spare_cluster {place masters} {
  lassign $place row column x y clock
  set block [ord::get_db_block]
  set tag "$::spare_prefix${row}_$column"
  set ties {}
  foreach {level setting kind} [list high $::tie_high tiehi0 low $::tie_low tielo0] {
    set tie [odb::dbInst_create $block [dict get $masters $kind] "${tag}_$kind"]
    set net [odb::dbNet_create $block "${tag}_$level"]
    [$tie findITerm [lindex $setting 1]] connect $net
    dict set ties $level $net
  }
  set clock_net [[$block findBTerm $clock] getNet]
  foreach {kind name level} $::spare_cells {
    set inst [odb::dbInst_create $block [dict get $masters $kind] "${tag}_$kind"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [dict get $ties $level]
      }
    }
  }

  # The flop stays free of dont_touch, or the tree builder could not take it as a sink
  foreach kind [dict keys $masters] {
    if {![string match flop* $kind]} {
      [$block findInst "${tag}_$kind"] setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  # Rows of cells centred on the point, on the site grid
  lassign [spare_layout $masters] offsets width height
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set left [expr {[$core xMin] + (([spare_dbu [expr {$x - $width / 2}]] - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set bottom [expr {[$core yMin] + (([spare_dbu [expr {$y - $height / 2}]] - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  dict for {kind offset} $offsets {
    set inst [$block findInst "${tag}_$kind"]
    $inst setLocation [expr {$left + [lindex $offset 0]}] [expr {$bottom + [lindex $offset 1]}]
    $inst setPlacementStatus PLACED
  }
  return [dict size $offsets]
}

# Clusters of the level, from its settings
proc place_spares {} {
  set masters [spare_masters]
  lassign [spare_layout $masters] - width height
  set registers [spare_registers]
  if {[info exists ::spare_grid]} {
    set places [spare_grid_places {*}$::spare_grid]
  } else {
    set places [spare_spine_places $::spare_spine_pitch $::spare_dense $::spare_column_inset $registers]
  }
  set keepouts [spare_keepouts [expr {$width / 2 + 0.5}] [expr {$height / 2 + 0.5}]]
  set core [spare_core]
  set cells 0
  foreach place $places {
    lassign $place row column x y clock
    lassign [spare_clear_point $x $y $keepouts $core] x y
    if {$clock eq ""} {
      set clock [spare_neighbour_clock $x $y $registers 16]
    }
    incr cells [create_spare_cluster [list $row $column $x $y $clock] $masters]
    puts [format "Spares: cluster %d_%d at (%.1f, %.1f) on %s" $row $column $x $y $clock]
  }
  puts "Spares: $cells cells in [llength $places] clusters"
}
