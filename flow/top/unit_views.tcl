# Timing view of the whole unit at one corner, from the routed top on its extracted wires and
# the slices' own views of that corner, and the unit's abstract

source $::env(FLOW_DIR)/common/setup.tcl
read_spef $::env(SPEF_FILE)
read_constraints 1

# A driver on the ports would land in every arc of the view
set corner [dict get $corner_libraries [lindex $corners 0]]
write_sdc -digits 6 $reports_dir/unit_views.$corner.sdc
set channel [open $reports_dir/unit_views.$corner.sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
if {$drivers > 0} {
  error "$drivers ports have a driving cell; write the views with PORT_DRIVERS=0"
}

write_timing_model -library_name vfpu_$corner -cell_name $::env(DESIGN_NAME) $::env(UNIT_LIB)
if {[info exists ::env(UNIT_LEF)] && $::env(UNIT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(UNIT_LEF)
}
