# Scan flop swap, after the floorplan and ahead of global placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl

set swapped [swap_scan_flops [ord::get_db_block] $scan_enable_port]
puts "Scan: $swapped flops swapped for scan flops"

report_design_area
save_stage 2_scan_swap
