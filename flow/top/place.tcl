# Global placement of the top, timing-driven at the slow corner against the slices' views

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
check_stage 3_place 0
report_stage 3_place

save_stage 3_place
