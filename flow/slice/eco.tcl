# Repair of the last misses on the routed slice, on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
if {[info exists ::env(PRE_REPAIR_TCL)] && $::env(PRE_REPAIR_TCL) ne ""} {
  source $::env(PRE_REPAIR_TCL)
}

# The routed database stands as the final one unless a repair follows. It is written ahead of
# extraction, which can drop the router's patches.
save_stage 6_final

# Sign-off's own parasitics where a run of it is named, else the flow's extraction
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
read_constraints 1

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}]]

# Hold is repaired up to a small margin here, on the paths that extraction shows near it
if {$setup_before < 0 || $hold_before < 1e-12 * $eco_hold_margin} {
  set block [ord::get_db_block]
  remove_fillers

  # Only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports_dir/6_final.drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage 6_final
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints 1
check_stage 6_final
report_stage 6_final
