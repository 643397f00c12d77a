# Checks and figures of a placed stage

proc timed_by_path_delay {pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach path [find_timing_paths -to $pins -path_delay max] {
    if {[get_property $path slack] < 1e20} {
      return 1
    }
  }
  return 0
}

proc unloaded_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 0 || [get_property $port direction] ne "input"} {
    return 0
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  return [expr {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] == 0)}]
}

# Every endpoint timed and, on a legal placement, every supply joined, or the flow stops.
# Scan inputs wait for the stitch, and supplies for legal cells.
proc check_stage {name {legal 1}} {
  set report $::reports_dir/$name.setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set findings {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "*/SI" [string trim $line]] && !$legal} {
      continue
    }
    # An endpoint that only a set_max_delay from a port reaches, as a reset synchronizer's
    # first stage, counts as constrained. So does an input port that drives nothing (the unused
    # bits of op_data), which the timer lists once its delay counts from a reference pin.
    set pin [string trim $line]
    if {[string match "  *" $line] && ![timed_by_path_delay $pin] && ![unloaded_input $pin]} {
      lappend findings $pin
    }
  }
  close $channel
  if {[llength $findings] > 0} {
    error "[llength $findings] unconstrained endpoints or unclocked registers, such as [lrange $findings 0 4]; see $report"
  }
  if {$legal} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::reports_dir/$name.$net.grid.rpt
    }
  }
}

# Utilization without fill, worst slacks and the worst paths. Spare cells count as placed
# cells, and the utilization without them is given beside.
proc report_stage {name} {
  set report $::reports_dir/$name.rpt
  set channel [open $report w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "spare_cells %d" $spares]
  puts $channel [format "spare_area_um2 %.1f" $spare_area]
  puts $channel [format "utilization_without_spares_pct %.1f" [expr {100 * ($cell_area + $macro_area - $spare_area) / $core_area}]]
  puts $channel [format "worst_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $channel [format "total_negative_slack_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $channel [format "worst_hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format end > $::reports_dir/$name.paths.rpt
  report_checks -path_delay max -fields {slew cap fanout} >> $::reports_dir/$name.paths.rpt
  puts [exec cat $report]
  if {$spares > 0} {
    report_spares $::reports_dir/$name.spares.txt $name $cells $cell_area
  }
}

# Driver of a clock pin's net, and the clock port that it comes from through the tree
proc clock_pin_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {- -}
  }
  set driver [$net getFirstOutput]
  set first [expr {$driver eq "NULL" ? "-" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$depth == 0 ? "port" : $first}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] getFirstInput]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list - $first]
}

# Spare cells by master and by cluster, with each cluster's place and the clock of its flop
proc report_spares {file stage cells cell_area} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters {}
  set clusters {}
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> tag]} {
      continue
    }
    set master [$inst getMaster]
    set cell [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict incr masters [$master getName]
    incr count
    set area [expr {$area + $cell}]
    dict lappend clusters $tag $inst
  }

  set channel [open $file w]
  puts $channel "Spare cells of [$block getName] at $stage"
  puts $channel [format "cells %d in %d clusters, %.1f um2" $count [dict size $clusters] $area]
  puts $channel [format "share %.2f%% of %d placed cells, %.2f%% of %.1f um2 of cell area" \
    [expr {100.0 * $count / $cells}] $cells [expr {100 * $area / $cell_area}] $cell_area]
  puts $channel ""
  puts $channel [format "%-24s %6s %9s" master cells area_um2]
  foreach master [lsort [dict keys $masters]] {
    set size [[ord::get_db] findMaster $master]
    puts $channel [format "%-24s %6d %9.2f" $master [dict get $masters $master] \
      [expr {[dict get $masters $master] * [$size getWidth] * double([$size getHeight]) / ($dbu * $dbu)}]]
  }
  puts $channel ""
  puts $channel [format "%-8s %8s %8s %6s %-10s %s" cluster x_um y_um cells clock "flop clock driver"]
  foreach tag [lsort -dictionary [dict keys $clusters]] {
    set insts [dict get $clusters $tag]
    set x 0.0
    set y 0.0
    set clock -
    set driver -
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set pin [$inst findITerm CLK]
      if {$pin ne "NULL"} {
        lassign [clock_pin_source $pin] clock driver
      }
    }
    puts $channel [format "%-8s %8.2f %8.2f %6d %-10s %s" $tag [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] \
      [llength $insts] $clock $driver]
  }
  close $channel
}
