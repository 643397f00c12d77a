# Floorplan and scan check of a placed level (CHECK_DB, or CHECK_DEF) against the settings of LEVEL

set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Next cell on a scan path: the load of a net that is a scan input, a lockup latch or a
# block's scan input, through any buffers that repair put in
proc scan_load {net scan_in} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list latch $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match "$scan_in\\\[*" $pin]} {
      return [list block $inst [string range $pin [string length $scan_in] end]]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set result [scan_load [[$inst getFirstOutput] getNet] $scan_in]
      if {$result ne ""} {
        return $result
      }
    }
  }
  return ""
}

# Whether a net reaches a port, through buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst getFirstOutput] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# Clock port that a clock pin's net comes from, through the tree's buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] getFirstInput]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The checks run at global scope, beside the level's settings
set checks {
  source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
  source $::env(FLOW_DIR)/common/spares.tcl
  set spare_pattern $spare_prefix*
  set platform_dir $::env(PLATFORM_DIR)

  # A revision on the base floorplan has a utilization target of its own
  if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
    set target_utilization $::env(CHECK_UTILIZATION)
  }

  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    read_db $::env(CHECK_DB)
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "no placed design was read"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Planned places of hardened blocks, where the level has them
  if {[info procs slice_place] ne ""} {
    set master [[ord::get_db] findMaster $slice_master]
    set macro_orientations {}
    set macro_locations {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $master && [regexp {([0-9]+)$} [$inst getName] -> index]} {
        lassign [slice_place $index [microns [$master getWidth]] [microns [$master getHeight]]] x y orientation
        lappend macro_orientations [$inst getName] $orientation
        lappend macro_locations [$inst getName] [list $x $y]
      }
    }
  }

  # Utilization: cells, taps and macros over the core. Spare cells are no part of the target,
  # which belongs to the scan-inserted netlist, and are counted beside it.
  set area 0.0
  set spare_area 0.0
  set spares {}
  set macros {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match $spare_pattern [$inst getName]]} {
      set spare_area [expr {$spare_area + $cell_area}]
      lappend spares $inst
    } else {
      set area [expr {$area + $cell_area}]
    }
    if {[$master isBlock]} {
      lappend macros $inst
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
  if {[info exists target_utilization]} {
    set utilization [expr {$area / $core_area}]
    result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.1f%% against %.0f%% +- %.0f, %.1f%% with %d spare cells" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
        [expr {100 * ($area + $spare_area) / $core_area}] [llength $spares]]
  }
  if {[info exists outline_aspect]} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result outline [expr {abs($aspect - [lindex $outline_aspect 0]) <= [lindex $outline_aspect 1]}] \
      [format "%.1f x %.1f um, width over height %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
  }

  # Keep-outs: a halo on every macro and no row inside it
  set short {}
  foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
      lappend short "[$inst getName] has none"
      continue
    }
    set need_x [expr {round([lindex $keepout_min 0] * [$block getDbUnitsPerMicron])}]
    set need_y [expr {round([lindex $keepout_min 1] * [$block getDbUnitsPerMicron])}]
    if {[$halo xMin] < $need_x || [$halo xMax] < $need_x || [$halo yMin] < $need_y || [$halo yMax] < $need_y} {
      lappend short "[$inst getName] halo under $keepout_min um"
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $need_x && [$row_box xMax] > [$box xMin] - $need_x &&
          [$row_box yMin] < [$box yMax] + $need_y && [$row_box yMax] > [$box yMin] - $need_y} {
        lappend short "row [$row getName] inside the keep-out of [$inst getName]"
        break
      }
    }
  }
  result keepouts [expr {[llength $macros] > 0 && [llength $short] == 0}] \
    [expr {[llength $short] ? [join [lrange $short 0 4] "; "] : "[llength $macros] macros, halo $keepout_min um, rows clear"}]

  # Macro and block orientations
  set wrong {}
  set matched 0
  foreach inst $macros {
    foreach {key orientation} $macro_orientations {
      if {[$inst getName] eq $key || [[$inst getMaster] getName] eq $key} {
        incr matched
        if {[$inst getOrient] ne $orientation} {
          lappend wrong "[$inst getName] [$inst getOrient], planned $orientation"
        }
      }
    }
  }
  result orientation [expr {$matched == [llength $macros] && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$matched of [llength $macros] as planned"}]
  if {[info exists macro_locations]} {
    set wrong {}
    foreach {name location} $macro_locations {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "$name missing"
        continue
      }
      set placed [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
      if {abs([lindex $placed 0] - [lindex $location 0]) > 0.01 || abs([lindex $placed 1] - [lindex $location 1]) > 0.01} {
        lappend wrong "$name at $placed, planned $location"
      }
    }
    result block_places [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "[expr {[llength $macro_locations] / 2}] blocks as planned"}]
  }
  if {[info exists channel_max]} {
    set widest 0.0
    set columns [lsort -real -unique [lmap inst $macros {microns [[$inst getBBox] xMin]}]]
    set width [microns [[[lindex $macros 0] getMaster] getWidth]]
    for {set index 1} {$index < [llength $columns]} {incr index} {
      set widest [expr {max($widest, [lindex $columns $index] - [lindex $columns [expr {$index - 1}]] - $width)}]
    }
    result channels [expr {$widest <= $channel_max}] [format "widest channel between columns %.2f um, limit %.0f" $widest $channel_max]
  }

  # A revision on the base floorplan: outline, every macro or block and every pin where the base has them
  if {[info exists ::env(BASE_FLOORPLAN)] && $::env(BASE_FLOORPLAN) ne ""} {
    source $::env(BASE_FLOORPLAN)
    set moved {}
    set outline [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    foreach value $outline base $base_die {
      if {abs($value - $base) > 0.0005} {
        lappend moved "die $outline, base $base_die"
        break
      }
    }
    foreach place $base_places {
      lassign $place name master x y orientation
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend moved "$name missing"
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      if {abs([microns $inst_x] - $x) > 0.0005 || abs([microns $inst_y] - $y) > 0.0005 || [$inst getOrient] ne $orientation} {
        lappend moved [format "%s at (%.3f, %.3f) %s, base (%.3f, %.3f) %s" $name [microns $inst_x] [microns $inst_y] [$inst getOrient] $x $y $orientation]
      }
    }
    set blocks [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? 1 : [continue]}}]]
    if {$blocks != [llength $base_places]} {
      lappend moved "$blocks blocks, base [llength $base_places]"
    }
    result base_places [expr {[llength $moved] == 0}] \
      [expr {[llength $moved] ? [join [lrange $moved 0 3] "; "] : "outline and [llength $base_places] blocks as in the base"}]
    set moved {}
    foreach pin $base_pins {
      lassign $pin name layer x y
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend moved "$name missing"
        continue
      }
      set box [$bterm getBBox]
      set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
      if {abs([lindex $centre 0] - $x) > 0.0005 || abs([lindex $centre 1] - $y) > 0.0005 || $layer ni [pin_layers $bterm]} {
        lappend moved "$name at $centre on [pin_layers $bterm], base ($x, $y) on $layer"
      }
    }
    result base_pins [expr {[llength $moved] == 0}] \
      [expr {[llength $moved] ? "[llength $moved] moved: [join [lrange $moved 0 3] {; }]" : "[llength $base_pins] pins as in the base"}]
  }

  # Pins: each on its planned edge and layer
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set planned ""
    foreach {side pattern} $pin_sides {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    set side [pin_side $bterm $die]
    if {$side ne $planned} {
      lappend misplaced "$name on $side, planned $planned"
    }
    foreach layer [pin_layers $bterm] {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]} {
        lappend misplaced "$name on $layer, above $top_routing_layer"
      }
    }
  }
  result pins [expr {$count > 0 && [llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong: [join [lrange $misplaced 0 4] {; }]" : "$count pins on their edges"}]

  # Routing layers
  set limit [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
  set signal_top [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set stored [$block getMaxRoutingLayer]
    result routing_layers [expr {$stored > 0 && $stored <= $limit && $signal_top <= $limit}] \
      "highest signal layer $stored in the database, settings $signal_layers, limit $top_routing_layer"
  } else {
    result routing_layers [expr {$signal_top <= $limit}] "settings $signal_layers, limit $top_routing_layer"
  }

  # Scan chains, traced from each scan input to its scan output
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
      incr scan_flops
    }
  }
  set expected 0
  foreach {clock count} $scan_chains {
    incr expected $count
  }
  set on_chains 0
  set broken {}
  set latch_ended 0
  for {set index 0} {$index < $expected} {incr index} {
    set port [$block findBTerm "$scan_in_port\[$index\]"]
    if {$port eq "NULL"} {
      lappend broken "no port $scan_in_port\[$index\]"
      continue
    }
    set net [$port getNet]
    set last ""
    set previous ""
    for {set steps 0} {$steps < 100000} {incr steps} {
      set next [scan_load $net $scan_in_port]
      if {$next eq ""} {
        break
      }
      set kind [lindex $next 0]
      set inst [lindex $next 1]
      set last $kind
      if {$kind eq "flop"} {
        incr on_chains
        set previous [$inst getName]
        if {[string match $spare_pattern $previous]} {
          lappend broken "chain $index runs through the spare $previous"
        }
        set net [[$inst findITerm QN] getNet]
      } elseif {$kind eq "latch"} {
        foreach pattern $sync_first_stage_patterns {
          if {[string match $pattern $previous]} {
            lappend broken "chain $index ends on synchronizer stage $previous"
          }
        }
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm "$scan_out_port\[[string trim [lindex $next 2] {[]}]\]"] getNet]
      }
      if {$net eq "NULL"} {
        break
      }
    }
    set reached [expr {$net ne "NULL" && [reaches_port $net "$scan_out_port\[$index\]"]}]
    if {!$reached} {
      lappend broken "chain $index does not reach $scan_out_port\[$index\]"
    } elseif {$last ni {latch block}} {
      lappend broken "chain $index ends without a lockup latch"
    } else {
      incr latch_ended
    }
  }
  # Spare clusters: every kind in each, inputs on the cluster's own ties, outputs open, the gates
  # dont_touch and the flop on a clock port's tree
  set kinds [lsort [concat tiehi0 tielo0 [lmap {kind master level} $spare_cells {set kind}]]]
  set clusters {}
  set faults {}
  foreach inst $spares {
    if {[regexp "^${spare_prefix}(\\d+_\\d+)_(\\w+)\$" [$inst getName] -> tag kind]} {
      dict lappend clusters $tag $kind
    } else {
      lappend faults "[$inst getName] is no cluster's"
    }
  }
  set clocks [dict keys $scan_chains]
  dict for {tag found} $clusters {
    if {[lsort $found] ne $kinds} {
      lappend faults "cluster $tag holds [llength $found] of [llength $kinds] cells"
    }
  }
  foreach inst $spares {
    set name [$inst getName]
    set is_flop [string match *_flop* $name]
    if {!$is_flop && ![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    regexp "^(${spare_prefix}\\d+_\\d+)_" $name -> tag
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ![string match ${tag}_* [$net getName]]} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$is_flop && $pin eq "CLK"} {
          if {[clock_root $iterm] ni $clocks} {
            lappend faults "$name/CLK reaches no clock port"
          }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${tag}_high ${tag}_low]} {
          lappend faults "$name/$pin is not on its cluster's ties"
        }
      }
    }
  }
  set placed [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : 1}}]]
  result spares [expr {[dict size $clusters] > 0 && [llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : [format "%d clusters, %d cells (%.2f%% of %d placed cells), %.1f um2" \
      [dict size $clusters] [llength $spares] [expr {100.0 * [llength $spares] / $placed}] $placed $spare_area]}]

  set enable_loads [[[$block findBTerm $scan_enable_port] getNet] getITermCount]
  result scan_enable [expr {$enable_loads <= $scan_max_fanout}] "$scan_enable_port drives $enable_loads pins, at most $scan_max_fanout"
  result scan_chains [expr {[llength $broken] == 0 && $latch_ended == $expected && $on_chains == $scan_flops && $scan_flops > 0}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] "; "] : "$latch_ended chains end in lockup latches, $on_chains of $scan_flops scan flops on them"}]
}

if {[catch $checks message]} {
  result run 0 $message
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
