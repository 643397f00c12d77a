# Abstract and one corner's timing view of the slice, for the top

source $::env(FLOW_DIR)/common/setup.tcl

# A routed slice is timed on its extracted wires, a placed one on estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
read_constraints $::env(CLOCK_TREE_BUILT)

set corner [lindex $corners 0]
write_timing_model -library_name vfpu_slice_$corner $results_dir/vfpu_slice_$corner.lib
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $results_dir/vfpu_slice.lef
}

# Insertion delay at this corner, which the top's tree is balanced to
if {$::env(CLOCK_TREE_BUILT)} {
  set channel [open $reports_dir/insertion_$corner.txt w]
  puts $channel [format "clk_core %s mean_register_arrival_ps %.1f" $corner [mean_clock_arrival clk_core $corner]]
  # The slice's port registers (the same cells as flat timing's slice port registers): the
  # earliest, mean and latest clock arrival, which the top's ECO balances its own against
  set arrivals {}
  set scene [[lindex [sta::scenes] 0] name]
  foreach cell [get_cells {s0_* replay$* full$* rpt_* sto_*}] {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts $channel [format "clk_core %s port_register_arrival_ps %.1f %.1f %.1f %d" $corner [lindex $arrivals 0] \
    [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
  close $channel
  report_clock_latency >> $reports_dir/insertion_$corner.txt
  puts [exec cat $reports_dir/insertion_$corner.txt]
}
