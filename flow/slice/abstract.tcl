# Abstract and slow timing view of the slice for the top

source $::env(FLOW_DIR)/common/setup.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results_dir/vfpu_slice.lef
write_timing_model -library_name vfpu_slice_slow $results_dir/vfpu_slice_slow.lib
