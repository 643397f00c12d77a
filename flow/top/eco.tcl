# ECO round on the routed top, on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock.tcl
source $::env(FLOW_DIR)/top/figures.tcl
source $::env(FLOW_DIR)/top/repair.tcl
read_liberty -corner fast $::env(SLICE_LIB_FAST)
if {[info exists ::env(PRE_REPAIR_TCL)] && $::env(PRE_REPAIR_TCL) ne ""} {
  source $::env(PRE_REPAIR_TCL)
}
set insertion [dict create slow [slice_insertion $::env(SLICE_LIB_SLOW)] fast [slice_insertion $::env(SLICE_LIB_FAST)]]

read_extracted_parasitics $results_dir/6_4_eco.spef
read_constraints 1
report_stage 6_4_eco_before

# The tree was balanced on estimated wires; on extracted ones the slices' clock pins came up to
# 16 ps later than the top's registers, which is more than the span of the port registers of
# both levels allows. Its branches are resized here, and the nets they touch are routed again.
set balanced [balance_slice_clocks $::env(SLICE_DIR)/reports $clock_buffers]
set setup_slack [worst_slack_but_scan_out]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
with_ports_released {with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}}
set limit_violations [regexp -all {VIOLATED} $limits]
puts [format "ECO: setup %.1f ps (scan_out aside), hold %.1f ps, %d slew or capacitance violations on extracted wires" \
  $setup_slack $hold_slack $limit_violations]

# Slew and capacitance are repaired with a margin, since sign-off's extraction read up to 20 ps
# more slew than this one at the ends of the pass-through bus's 180 um halves
set violations 0
if {$balanced > 0 || $setup_slack < 0 || $hold_slack < 0 || $limit_violations > 0} {
  remove_fillers
  global_route -start_incremental
  repair_top_timing {-slew_margin 15 -cap_margin 15}
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc $reports_dir/6_4_eco.drc.rpt -verbose 1
  set violations [congestion_count $reports_dir/6_4_eco.drc.rpt]
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  read_extracted_parasitics $results_dir/6_4_eco.spef
} else {
  puts "ECO: nothing to repair"
}

check_stage 6_4_eco
report_stage 6_4_eco
report_checks -path_delay min -group_path_count 5 -format end > $reports_dir/6_4_eco.hold.rpt
report_clock_balance $reports_dir/6_4_eco.clock.rpt $insertion
stage_row 6_4_eco - $violations

save_stage 6_4_eco
