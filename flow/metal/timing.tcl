# Timing of a routed top on its extracted wires at SS and FF: its worst paths, and every
# endpoint on the nets that the metal change touched

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/repair.tcl
read_liberty -corner fast $::env(SLICE_LIB_FAST)

read_extracted_parasitics $results_dir/6_final.spef
read_constraints 1

set block [ord::get_db_block]
set endpoints {}
foreach name [split [string trim [exec cat $::env(CHANGED_NETS)]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set endpoints [lsort -unique $endpoints]

# Slack of the worst path, or none where no timed path arrives (a tie)
proc path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq ""} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $reports_dir/change_timing.txt w]
foreach scene [sta::scenes] {
  set corner [$scene name]
  set setup [path_slack -path_delay max -corner $corner]
  set hold [path_slack -path_delay min -corner $corner]
  puts $report [format "%-48s %-5s setup %8s ps  hold %8s ps" worst $corner $setup $hold]
}
foreach name $endpoints {
  set pin [get_pins $name]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [path_slack -to $pin -path_delay max -corner $corner]
    set hold [path_slack -to $pin -path_delay min -corner $corner]
    puts $report [format "%-48s %-5s setup %8s ps  hold %8s ps" $name $corner $setup $hold]
  }
}
close $report
puts [exec cat $reports_dir/change_timing.txt]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach name $endpoints {
    report_checks -to [get_pins $name] -path_delay min_max -corner $corner -fields {slew cap} >> $reports_dir/change_paths.rpt
  }
}
