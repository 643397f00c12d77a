# Macro clock pins on the register tree, and the tree's figures

proc cell_kind {master_name} {
  if {![info exists ::cell_kinds($master_name)]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    set kind other
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
      } elseif {[get_property $cell is_sequential]} {
        set kind register
      }
    }
    set ::cell_kinds($master_name) $kind
  }
  return $::cell_kinds($master_name)
}

# Clock pins of the macros, taken off their nets: {instance pin net} each
proc detach_macro_clocks {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# Nets below a clock net, through the tree's buffers and an even count of inverters, that
# clock registers directly: {net driver} each
proc register_leaves {net} {
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {$kind eq "register" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
      if {$kind in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        }
      }
    }
    if {$registers > 0 && !$inverted && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

proc box_distance {a b} {
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [expr {$dx + $dy}]
}

# Mean arrival of a clock at the given pins, at one corner, midway between early and late
proc pins_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

proc new_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# The macros' clock pins join the register tree through a branch of their own: a trunk buffer
# on a net of the tree and a leaf buffer beside each pin. The trunk goes on the net, from the
# nearest register leaf up to the clock's root, that clocks the macros closest to the registers'
# mean arrival less the lead, at the first corner. Above a clock gate the branch takes a copy of
# the gate, with the same enables, so that the gated macro clock can start from an earlier net
# than the gate's own output.
proc attach_macro_clocks {block detached trunk_master leaf_master lead setback} {
  set dbu [$block getDbUnitsPerMicron]
  set corner [[lindex [sta::scenes] 0] name]
  set target [expr {[mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner] - $lead}]
  set groups {}
  foreach entry $detached {
    dict lappend groups [lindex $entry 2] [lrange $entry 0 1]
  }
  set index 0
  dict for {net_name pins} $groups {
    set root [$block findNet $net_name]
    set leaves [register_leaves $root]
    if {[llength $leaves] == 0} {
      error "no register leaf under $net_name"
    }

    # Leaf buffers west of each pin edge, set back from it onto a column of supply vias: a leaf
    # switches 25 fF every cycle.
    set trunk [new_clock_buffer $block [[ord::get_db] findMaster $trunk_master] clkbuf_macro_trunk_$index $root 0 0]
    set pin_names {}
    set nearest ""
    set nearest_distance inf
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set macro [$block findInst $inst_name]
      set iterm [$macro findITerm $pin_name]
      set box [$iterm getBBox]
      set x [expr {[[$macro getBBox] xMin] - round($setback * $dbu) - [[[ord::get_db] findMaster $leaf_master] getWidth] / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set leaf [new_clock_buffer $block [[ord::get_db] findMaster $leaf_master] clkbuf_macro_${index}_[llength $pin_names] \
        [output_net $trunk] $x $y]
      $iterm connect [output_net $leaf]
      lappend pin_names "$inst_name/$pin_name"
      foreach entry $leaves {
        set distance [box_distance [[lindex $entry 1] getBBox] $box]
        if {$distance < $nearest_distance} {
          set nearest [lindex $entry 1]
          set nearest_distance $distance
        }
      }
    }

    # Candidate nets from the nearest leaf's parent up to the clock's root, each with the
    # clock gate that lies below it, if any
    set candidates {}
    set gate ""
    set driver $nearest
    while {$driver ne ""} {
      set kind [cell_kind [[$driver getMaster] getName]]
      if {$kind eq "gate" && $gate eq ""} {
        set gate $driver
      } elseif {$kind ne "buffer"} {
        break
      }
      set input [clock_input $driver]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      lappend candidates [list [$input getNet] $gate]
      set driver [net_driver [$input getNet]]
    }

    set copy ""
    if {$gate ne ""} {
      set copy [odb::dbInst_create $block [$gate getMaster] clkgate_macro_$index]
      set copy_net [odb::dbNet_create $block clknet_clkgate_macro_$index]
      $copy_net setSigType CLOCK
      foreach pin [$gate getITerms] {
        set twin [$copy findITerm [[$pin getMTerm] getName]]
        if {[$pin isOutputSignal]} {
          $twin connect $copy_net
        } elseif {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ne "CLOCK"} {
          $twin connect [$pin getNet]
        }
      }
      $copy setPlacementStatus PLACED
    }

    set best ""
    set best_gap inf
    foreach candidate $candidates {
      lassign $candidate net behind
      set driver [net_driver $net]
      set box [expr {$driver ne "" ? [$driver getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
      $trunk setLocation [$box xMax] [$box yMin]
      if {$behind ne ""} {
        [clock_input $copy] connect $net
        $copy setLocation [$box xMax] [$box yMin]
        [$trunk findITerm A] connect [output_net $copy]
      } else {
        [$trunk findITerm A] connect $net
      }
      estimate_parasitics -placement
      set arrival [pins_arrival $pin_names $corner]
      puts [format "Clock: trunk on %s%s gives %.1f ps at the macros, aim %.1f ps" [$net getName] \
        [expr {$behind ne "" ? " through a copy of [$behind getName]" : ""}] $arrival $target]
      if {abs($arrival - $target) < $best_gap} {
        set best $candidate
        set best_gap [expr {abs($arrival - $target)}]
      }
    }

    lassign $best net behind
    set driver [net_driver $net]
    set box [expr {$driver ne "" ? [$driver getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
    $trunk setLocation [$box xMax] [$box yMin]
    if {$behind ne ""} {
      [clock_input $copy] connect $net
      $copy setLocation [$box xMax] [$box yMin]
      [$trunk findITerm A] connect [output_net $copy]
      puts "Clock: [join $pin_names {, }] through clkgate_macro_$index, a copy of [$behind getName], on [$net getName]"
    } else {
      [$trunk findITerm A] connect $net
      if {$copy ne ""} {
        set copy_net [output_net $copy]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
      }
      puts "Clock: [join $pin_names {, }] through clkbuf_macro_trunk_$index on [$net getName]"
    }
    incr index
  }
}

# Insertion delay and skew at each corner, and the macros' clock pins against the registers
proc report_clock_tree {file} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts $channel [format "%s %s mean_register_arrival_ps %.1f" $name $corner [mean_clock_arrival $name $corner]]
    }
  }
  close $channel
  report_clock_latency >> $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          foreach scene [sta::scenes] {
            report_arrival -scene [$scene name] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] >> $file
          }
        }
      }
    }
  }
  puts [exec cat $file]
}
