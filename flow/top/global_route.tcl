# Global route of the top within M2 to M7, and repair on its wires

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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $reports_dir/6_1_grt.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
read_constraints 1
report_clock_balance $reports_dir/6_1_grt.clock_before_repair.rpt $insertion
report_stage 6_1_grt_before_repair

global_route -start_incremental
repair_top_timing
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_1_grt.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
check_stage 6_1_grt
report_stage 6_1_grt
report_checks -path_delay min -group_path_count 5 -format end > $reports_dir/6_1_grt.hold.rpt
report_clock_balance $reports_dir/6_1_grt.clock.rpt $insertion
stage_row 6_1_grt [congestion_count $reports_dir/6_1_grt.congestion.rpt] -

save_stage 6_1_grt
