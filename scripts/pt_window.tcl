# Hold window of the west pass-through stage: for each pt_in bit, the path from the pin to its
# capture flop in u_pt_west, at SS and FF on the routed top's extracted wires. A bit's window is the
# pin-to-D delay that holds at FF (at least) and meets setup at SS (at most).

source $::env(FLOW_DIR)/common/setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set out [open $::env(WINDOW_REPORT) w]
# arrivals at the flop's D pin and the times that bound them, ps
puts $out [format "%-12s %5s %9s %9s %9s %9s %9s %9s %9s" bit cells ff_min ff_need ss_min ss_max ss_limit hold_ff setup_ss]
set totals {cells 0 bits 0}
set worst {hold_ff 1e9 hold_ss 1e9 setup_ss 1e9}
set cell_counts {}
foreach port [lsort -dictionary [lmap object [get_ports pt_in*] {get_full_name $object}]] {
  set bit [string range $port [expr {[string first "\[" $port] + 1}] end-1]
  set flop [get_cells "u_pt_west.q\\\[$bit\\\]\$_DFF_P_"]
  set pin [get_pins -of_objects $flop -filter "direction == input && name == D"]
  set figures {}
  foreach {name delay corner} {min_ff min fast min_ss min slow max_ss max slow} {
    set path [lindex [find_timing_paths -from $port -to $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path from $port to [get_full_name $pin] at $corner"
    }
    dict set figures ${name}_slack [get_property $path slack]
    if {$name eq "min_ff"} {
      set early_path $path
    }
    dict set figures ${name}_arrival [get_property $path arrival]
  }
  # cells between the pin and the flop, on the early path at FF
  set cells 0
  foreach point [get_property $early_path points] {
    set object [get_property $point pin]
    if {[get_property $object direction] eq "output" && [string first "/" [get_full_name $object]] >= 0} {
      incr cells
    }
  }
  set hold_ff [dict get $figures min_ff_slack]
  set hold_ss [dict get $figures min_ss_slack]
  set setup_ss [dict get $figures max_ss_slack]
  dict lappend cell_counts $cells $bit
  dict incr totals cells $cells
  dict incr totals bits
  foreach {key value} [list hold_ff $hold_ff hold_ss $hold_ss setup_ss $setup_ss] {
    if {$value < [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  puts $out [format "%-12s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $port $cells \
    [dict get $figures min_ff_arrival] [expr {[dict get $figures min_ff_arrival] - $hold_ff}] \
    [dict get $figures min_ss_arrival] [dict get $figures max_ss_arrival] \
    [expr {[dict get $figures max_ss_arrival] + $setup_ss}] $hold_ff $setup_ss]
}
close $out
puts "pt_in bits [dict get $totals bits], cells between pin and flop [dict get $totals cells]"
foreach count [lsort -integer [dict keys $cell_counts]] {
  puts "  $count cells: [llength [dict get $cell_counts $count]] bits"
}
puts [format "worst hold slack at FF %.1f ps, at SS %.1f ps; worst setup slack at SS %.1f ps" \
  [dict get $worst hold_ff] [dict get $worst hold_ss] [dict get $worst setup_ss]]

# The other port stages: worst setup at SS and hold at SS and FF of the paths from each input group
# and into each output group
foreach {group option pattern} {
  pt_out -to pt_out*  op_in -from {op_valid op_data*}  op_out -to {op_ready cpl_*}
  ld_in -from {ld_valid ld_data* st_ready}  st_out -to {ld_ready st_valid st_data*}
} {
  set figures {}
  foreach {name delay corner} {setup_ss max slow hold_ss min slow hold_ff min fast} {
    set path [lindex [find_timing_paths $option [get_ports $pattern] -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path $option $pattern at $corner"
    }
    lappend figures [format "%s %.1f" $name [get_property $path slack]]
  }
  puts "ports $group: [join $figures {, }] ps"
}
