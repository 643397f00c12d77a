# Parasitics of a level for flat timing: extracted from a routed level, estimated from a placed one

source $::env(FLOW_DIR)/common/setup.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
