# Global route, repairs on its wires, antennas

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
if {[info exists ::env(PRE_REPAIR_TCL)] && $::env(PRE_REPAIR_TCL) ne ""} {
  source $::env(PRE_REPAIR_TCL)
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/6_1_grt.congestion.rpt

# Repairs on the routed wires, each followed by an incremental route of what moved
estimate_parasitics -global_routing
read_constraints 1
repair_design_released
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
if {[check_antennas -report_file $reports_dir/6_1_grt.antenna.rpt] > 0} {
  repair_antennas
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_antennas -report_file $reports_dir/6_1_grt.antenna.rpt
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_stage 6_1_grt
report_stage 6_1_grt

save_stage 6_1_grt
