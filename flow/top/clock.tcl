# Slice clock insertion and the balance of the top's tree against it

# Insertion delay of the slice's clock at one corner, ps, from the max_clock_tree_path arc of its
# timing view; 0 where the view has none (an abstract of the placed slice)
proc slice_insertion {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?cell_rise[^\}]*?values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
    return 0.0
  }
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set value [expr {1000.0 * $value}]
  }
  return $value
}

# Rise arrival at a pin, ps, midway between early and late, at one corner
proc rise_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Each slice's clock pin plus its insertion against the mean arrival at the top's own
# registers, at each corner. Rows go to the report and to the log.
proc report_clock_balance {file insertion} {
  set channel [open $file w]
  puts $channel [format "%-8s %-9s %10s %10s %10s %10s" corner slice pin_ps insertion_ps slice_ps against_top_ps]
  set worst 0.0
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set top [mean_clock_arrival clk_core $corner]
    foreach pin [lsort -dictionary [lmap slice_pin [get_pins u_slice*/clk_core] {get_full_name $slice_pin}]] {
      set arrival [rise_arrival $pin $corner clk_core]
      if {$arrival eq ""} {
        error "no clock arrives at $pin"
      }
      set inner [dict get $insertion $corner]
      set offset [expr {$arrival + $inner - $top}]
      set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
      puts $channel [format "%-8s %-9s %10.1f %10.1f %10.1f %10.1f" $corner [lindex [split $pin /] 0] \
        $arrival $inner [expr {$arrival + $inner}] $offset]
    }
    puts $channel [format "%-8s %-9s %10s %10s %10.1f" $corner top "" "" $top]
  }
  close $channel
  report_clock_latency >> $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  puts [exec cat $file]
  return $worst
}
