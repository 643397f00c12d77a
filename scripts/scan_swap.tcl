# Scan flop swap on the database

# The scan flop of the same edge, drive and threshold voltage. Both have only QN, so the
# logic keeps its polarity and only the chains invert.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

# Flops that no scan flop can stand in for
proc check_scan_flops {block} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF[HL]Qx|DFFASR)} $name]} {
      error "[$inst getName] ($name) has no scan twin without an asynchronous reset or an inverted output"
    }
  }
}

proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
      incr count
    }
  }
  return $count
}

proc scan_area_increase {block} {
  set increase 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan_twin $name]
    if {$twin ne ""} {
      set increase [expr {$increase + [master_area $twin] - [master_area $name]}]
    }
  }
  return $increase
}

proc swap_scan_flops {block scan_enable} {
  check_scan_flops $block
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    # Flops placed by the floorplan keep their places and fences
    if {$region ne "NULL"} {
      $region addInst $scan
    }
    if {$status ne "NONE"} {
      $scan setOrient $orientation
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}
