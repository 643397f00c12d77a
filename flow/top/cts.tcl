# Clock trees of the top and repair behind them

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

# The slice's insertion at each corner comes with its timing views. The tree builder reads the
# same figure from them and clocks each slice's pin that much before the top's registers, so
# the 1,320 paths between the levels and the flag loops see no skew.
set insertion [dict create slow [slice_insertion $::env(SLICE_LIB_SLOW)] fast [slice_insertion $::env(SLICE_LIB_FAST)]]
puts "Clock: slice insertion [dict get $insertion slow] ps at SS, [dict get $insertion fast] ps at FF"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# Port budgets follow the tree
estimate_parasitics -placement
read_constraints 1
report_clock_balance $reports_dir/5_cts.clock_before_repair.rpt $insertion

delay_early_nets $early_delay_cell $early_delays $hold_margin
buffer_bare_ports $early_delay_cell $port_buffer_cell
repair_top_timing
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage 5_cts
report_stage 5_cts
report_checks -path_delay min -group_path_count 5 -format end > $reports_dir/5_cts.hold.rpt
report_clock_balance $reports_dir/5_cts.clock.rpt $insertion
stage_row 5_cts - -

save_stage 5_cts
