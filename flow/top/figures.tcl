# One row of the run table for a stage of the top

# Worst setup slack, ps, leaving out the chain ends on scan_out, which the slices' lockup
# latches launch on the falling edge and which carry no data in functional mode
proc worst_slack_but_scan_out {} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match scan_out* [get_full_name [get_property $path endpoint]]]} {
      return [get_property $path slack]
    }
  }
  return ""
}

proc stage_row {stage overflow drc} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set inner [worst_slack_but_scan_out]
  set row [format "%-12s %9.1f %10.1f %9.1f %9s %6s %10.1f %9.1f" $stage $wns $tns $hold $overflow $drc $cell_area $inner]
  set file $::results_dir/runs_rows.txt
  if {![file exists $file]} {
    set channel [open $file w]
    puts $channel [format "%-12s %9s %10s %9s %9s %6s %10s %9s" stage wns_ps tns_ps hold_ps overflow drc area_um2 wns_core_ps]
  } else {
    set channel [open $file a]
  }
  puts $channel $row
  close $channel
  puts "Row: $row"
}

# Places over capacity in a congestion or violation report of the router
proc congestion_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}
