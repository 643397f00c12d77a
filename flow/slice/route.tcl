# Fill and decap, detailed route, then timing on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl

# Decap cells go in before the router, which then keeps its wires clear of their M1
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/6_2_route.drc.rpt
check_antennas -report_file $reports_dir/6_2_route.antenna.rpt

# The database is written ahead of extraction, which drops the router's patches
save_stage 6_2_route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints 1
check_stage 6_2_route
report_stage 6_2_route
