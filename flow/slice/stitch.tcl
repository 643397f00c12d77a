# Scan chains by location, the scan enable tree, spare cells and a legal placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/common/spares.tcl

set block [ord::get_db_block]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set domains [scan_flops_by_clock $block]
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan flops on clock '$clock', which has no chains"
  }
}

# Chains
set chain_list [open $reports_dir/scan_chains.txt w]
set index 0
foreach {clock count} $scan_chains {
  set first_pin [$block findBTerm "$scan_in_port\[$index\]"]
  set start_high [expr {[[$first_pin getBBox] yMin] > $die_middle}]
  foreach chain [order_by_location [dict get $domains $clock] $count $start_high] {
    set chain [move_synchronizer_from_end $chain $sync_first_stage_patterns]
    set cells [stitch_chain $index [list [list flops $chain]] $scan_in_port $scan_out_port $lockup_master]
    puts "Scan: chain $index on $clock, $cells flops and a lockup latch"
    puts $chain_list "chain $index $clock $cells [lmap flop $chain {$flop getName}] scan_lockup_${index}_0"
    incr index
  }
}
close $chain_list

# Scan enable tree
set_max_fanout $scan_max_fanout [get_ports $scan_enable_port]
repair_design_released
puts "Scan: $scan_enable_port drives [[[$block findBTerm $scan_enable_port] getNet] getITermCount] pins after buffering"

# Spare clusters, legalized with the rest
place_spares

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
check_stage 4_stitch
report_stage 4_stitch

save_stage 4_stitch
