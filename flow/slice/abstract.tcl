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
  close $channel
  report_clock_latency >> $reports_dir/insertion_$corner.txt
  puts [exec cat $reports_dir/insertion_$corner.txt]
}
