# Clock tree, then setup and hold repair at SS and FF

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl
if {[info exists ::env(PRE_REPAIR_TCL)] && $::env(PRE_REPAIR_TCL) ne ""} {
  source $::env(PRE_REPAIR_TCL)
}

set block [ord::get_db_block]

# A buffer between each switching port and the logic; scan_en has its tree from the stitch
buffer_ports -buffer_cell $port_buffer
detailed_placement

# The tree builder would put the register files on a tree of their own, apart from the
# registers around them. Their clock pins leave the tree's nets here and join it once it stands.
set macro_clock_pins [detach_macro_clocks $block]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# Register files on the tree, timed against the registers' mean arrival
estimate_parasitics -placement
read_constraints 1
attach_macro_clocks $block $macro_clock_pins $clock_macro_trunk $clock_macro_leaf $clock_macro_lead \
  $clock_macro_setback
detailed_placement

# Port budgets follow the tree
estimate_parasitics -placement
read_constraints 1
report_clock_tree $reports_dir/5_cts.clock.rpt

repair_design_released
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage 5_cts
report_stage 5_cts
report_clock_tree $reports_dir/5_cts.clock.rpt

save_stage 5_cts
