# Top scan chains: a run of the top's own flops, then four slice chains of the same column

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/common/spares.tcl

set block [ord::get_db_block]
set domains [scan_flops_by_clock $block]
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan flops on clock '$clock', which has no chains"
  }
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {([0-9]+)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}

# Stitching adds scan loads to the pass-through nets that placement kept out of repair; they
# stay out of it after
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
if {[llength $kept_nets] > 0} {
  unset_dont_touch [get_nets $kept_nets]
}

# Chain 4c + m runs the column's share of top flops, then chains 2m and 2m + 1 of the
# south slice 2c and of the north slice 2c + 1
set chain_list [open $reports_dir/scan_chains.txt w]
set core_chains [lindex $scan_chains 1]
set index 0
foreach {clock count} $scan_chains {
  foreach flops [order_by_location [dict get $domains $clock] $count 1] {
    set flops [move_synchronizer_from_end $flops $sync_first_stage_patterns]
    set segments [list [list flops $flops]]
    set through {}
    if {$clock eq "clk_core"} {
      set column [expr {$index / 4}]
      set pair [expr {2 * ($index % 4)}]
      foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        foreach chain [list $pair [expr {$pair + 1}]] {
          lappend segments [list block [dict get $slices $slice] $chain]
          lappend through "[[dict get $slices $slice] getName]/$chain"
        }
      }
    }
    set cells [stitch_chain $index $segments $scan_in_port $scan_out_port $lockup_master]
    puts "Scan: chain $index on $clock, $cells top flops and a lockup latch, then slice chains $through"
    puts $chain_list "chain $index $clock $cells [lmap flop $flops {$flop getName}] scan_lockup_${index}_0 $through"
    incr index
  }
}
close $chain_list
if {[llength $kept_nets] > 0} {
  set_dont_touch [get_nets $kept_nets]
}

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
