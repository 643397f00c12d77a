# Global placement, timing-driven at the slow corner

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl

if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)] && $::env(PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}
global_placement -timing_driven -density $place_density

# The floorplan fixed a few lane registers; later legalization may move them again
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
check_stage 3_place 0
report_stage 3_place

save_stage 3_place
