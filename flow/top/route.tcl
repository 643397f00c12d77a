# Antennas and detailed route of the top

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock.tcl
source $::env(FLOW_DIR)/top/figures.tcl
source $::env(FLOW_DIR)/top/repair.tcl
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set insertion [dict create slow [slice_insertion $::env(SLICE_LIB_SLOW)] fast [slice_insertion $::env(SLICE_LIB_FAST)]]

# The kit's LEF has no antenna rules, so the check is kept for the record and a cure only
# follows a finding
set antennas [check_antennas -report_file $reports_dir/6_2_route.antenna_grt.rpt]
puts "Antennas on global routes: $antennas"

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -output_drc $reports_dir/6_2_route.drc.rpt -verbose 1
set violations [congestion_count $reports_dir/6_2_route.drc.rpt]
set antennas [check_antennas -report_file $reports_dir/6_2_route.antenna.rpt]
puts "Route: $violations violations, $antennas antenna violations"

read_extracted_parasitics $results_dir/6_2_route.spef
read_constraints 1
report_stage 6_2_route
report_checks -path_delay min -group_path_count 5 -format end > $reports_dir/6_2_route.hold.rpt
report_clock_balance $reports_dir/6_2_route.clock.rpt $insertion
stage_row 6_2_route - $violations

save_stage 6_2_route
