# Filler cells in the gaps of the routed top's rows

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl

filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/6_3_fill.$net.grid.rpt
}

save_stage 6_3_fill
