# Global placement of the top, timing-driven at the slow corner against the slices' views

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl

# The floorplan fixed and sized the pass-through cells for their long nets over the slices.
# Timing-driven placement would buffer those nets again, though they meet the slew limit,
# and drag the buffers into the spine.
set block [ord::get_db_block]
set slice_width [[[ord::get_db] findMaster $slice_master] getWidth]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getBTermCount] > 0 || [$net getITermCount] != 2} {
    continue
  }
  set insts [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[lsort -unique [lmap inst $insts {$inst getPlacementStatus}]] ne "FIRM" || [[[lindex $insts 0] getMaster] isBlock]} {
    continue
  }
  set boxes [lmap inst $insts {$inst getBBox}]
  if {abs([[lindex $boxes 0] xMin] - [[lindex $boxes 1] xMin]) > $slice_width} {
    lappend long_nets [$net getName]
  }
}
set_dont_touch [get_nets $long_nets]
puts "Pass-through: [llength $long_nets] long nets kept as placed"

if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)] && $::env(PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}
global_placement -timing_driven -density $place_density

# The floorplan fixed the pass-through cells at their heights; later legalization may move
# them again, after resizing
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/top/revision.tcl

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
check_stage 3_place 0
report_stage 3_place

save_stage 3_place
