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

# Utilization without fill, worst slacks and the worst paths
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
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "worst_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $channel [format "total_negative_slack_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $channel [format "worst_hold_slack_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format end > $::reports_dir/$name.paths.rpt
  report_checks -path_delay max -fields {slew cap fanout} >> $::reports_dir/$name.paths.rpt
  puts [exec cat $report]
}
