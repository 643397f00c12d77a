# Scan stitching by location, after the first global placement

# Clock port that reaches a clock pin through gates and buffers, or "" for none
proc clock_source {iterm} {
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
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_x {a b} {
  return [expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}]
}

proc compare_y {a b} {
  return [expr {[lindex [inst_center $a] 1] - [lindex [inst_center $b] 1]}]
}

# Flops cut into vertical strips of equal count, west to east; each strip runs away from
# the scan pins in its west half and comes back in its east half
proc order_by_location {flops count start_high} {
  set flops [lsort -command compare_x $flops]
  set total [llength $flops]
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set out [lsort -command compare_y [lrange $strip 0 [expr {$middle - 1}]]]
    set back [lsort -decreasing -command compare_y [lrange $strip $middle end]]
    if {$start_high} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    lappend strips [concat $out $back]
  }
  return $strips
}

# A chain must not end on the first stage of a synchronizer
proc move_synchronizer_from_end {chain patterns} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds nothing but synchronizer first stages"
  }
  set last [expr {[llength $chain] - 1}]
  if {$index < $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drivers that the RTL left on a scan output (a tie, a buffer) go, with what then drives nothing
proc free_output_port {net} {
  set block [ord::get_db_block]
  set loose {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend loose [$iterm getInst]
    }
  }
  while {[llength $loose] > 0} {
    set inst [lindex $loose 0]
    set loose [lrange $loose 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
        $iterm disconnect
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [$input_net getITermCount] == 1 && [$input_net getBTermCount] == 0} {
          lappend loose [$driver getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# One chain from segments: {flops INSTS}, a run that ends in a lockup latch, or
# {block INST INDEX}, a chain of a hardened block, which ends in its own latch.
# Returns the number of flops.
proc stitch_chain {index segments scan_in scan_out lockup_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$scan_in\[$index\]"] getNet]
  set cells 0
  set segment_index 0
  foreach segment $segments {
    if {[lindex $segment 0] eq "flops"} {
      set flops [lindex $segment 1]
      foreach flop $flops {
        connect_input [$flop findITerm SI] $net
        set net [output_net [$flop findITerm QN] "scan_${index}_[$flop getName]"]
        incr cells
      }
      set last [lindex $flops end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_${index}_$segment_index"]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${index}_${segment_index}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
      $latch setPlacementStatus PLACED
    } else {
      lassign $segment kind inst chain
      connect_input [$inst findITerm "$scan_in\[$chain\]"] $net
      set net [output_net [$inst findITerm "$scan_out\[$chain\]"] "scan_${index}_[$inst getName]_$chain"]
    }
    incr segment_index
  }
  set port_net [[$block findBTerm "$scan_out\[$index\]"] getNet]
  free_output_port $port_net
  set driver [$net getFirstOutput]
  $driver disconnect
  $driver connect $port_net
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
  return $cells
}

# Scan flops of each clock port. Spare flops (spare_*) stay off the chains until a change uses them.
proc scan_flops_by_clock {block} {
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
  }
  return $domains
}
