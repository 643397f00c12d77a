# Scan flop swap, after the floorplan and ahead of global placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl

set swapped [swap_scan_flops [ord::get_db_block] $scan_enable_port]
puts "Scan: $swapped flops swapped for scan flops"

# Flops that drive a long wire alone take a stronger scan flop than their twin
if {[info exists long_wire_flops]} {
  lassign $long_wire_flops pattern master_name
  set master [[ord::get_db] findMaster $master_name]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster $master
      incr resized
    }
  }
  if {$resized == 0} {
    error "no flop matches $pattern"
  }
  puts "Scan: $resized flops matching $pattern take $master_name"
}

report_design_area
save_stage 2_scan_swap
