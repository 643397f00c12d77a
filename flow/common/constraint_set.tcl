# Constraints as the timer applies them, for comparing two sessions

proc ports_by_name {ports} {
  set named {}
  foreach port $ports {
    dict set named [get_full_name $port] $port
  }
  return [lsort -dictionary -stride 2 $named]
}

# Clocks, the arrival at each input, the required time at each output, and each endpoint's
# required time, arrival and slack, one line each, in ps. Reconvergence credit is off for all but
# the last line, because a port delay resolved from a reference pin no longer shares a clock path
# with the register at the far end.
proc write_constraint_set {file} {
  sta::set_crpr_enabled 0
  set channel [open $file w]
  with_output_to_variable text {report_clock_properties}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\s*\S+\s+[-0-9.]+\s} $line]} {
      puts $channel "clock [string trim $line]"
    }
  }
  foreach {direction ports report} [list input [all_inputs] report_arrival output [all_outputs] report_required] {
    foreach {name port} [ports_by_name $ports] {
      with_output_to_variable text [list $report -digits 4 $port]
      foreach line [split [string trim $text] "\n"] {
        puts $channel "$direction $name $line"
      }
    }
  }
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -format end -group_path_count 10000000 \
      -endpoint_path_count 1 -digits 4]
    set group ""
    set endpoints {}
    foreach line [split $text "\n"] {
      if {[regexp {group (\S+)\s*$} $line -> group]} {
        continue
      }
      if {[regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> pin required arrival slack]} {
        lappend endpoints "endpoint $side $group $pin $required $arrival $slack"
      }
    }
    puts $channel [join [lsort $endpoints] "\n"]
  }
  puts $channel [format "slack setup %.4f hold %.4f" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  sta::set_crpr_enabled 1
  puts $channel [format "credited setup %.4f hold %.4f" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $channel
}
