# Parasitics of a placed level, estimated from its placement, for flat timing until the
# routed levels give extracted ones

source $::env(FLOW_DIR)/common/setup.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
