# Trial metal-only change on a copy of a routed level: no cell is added, moved or resized.
# METAL_STEP_BIT (top only) moves one revision bit's buffer to its other tie. Two spare
# inverters of the cluster nearest a register-to-register net go in series into that net.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl

set block [ord::get_db_block]
set changed {}
set log [open $reports_dir/metal_trial.txt w]

# Spares and the revision code are dont_touch, which guards them only against the repairs
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set objects [list [$iterm getInst] $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $objects state $kept {
    $object setDoNotTouch $state
  }
  return $old
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Revision bit
if {[info exists ::env(METAL_STEP_BIT)] && $::env(METAL_STEP_BIT) ne ""} {
  set prefix "u_config_regs.g_revision\\\[$::env(METAL_STEP_BIT)\\\].u_bit."
  set buffer [$block findInst ${prefix}u_keep]
  set high [$block findInst ${prefix}u_tie_high]
  set low [$block findInst ${prefix}u_tie_low]
  if {"NULL" in [list $buffer $high $low]} {
    error "revision bit $::env(METAL_STEP_BIT) has no tie pair"
  }
  set input [$buffer findITerm A]
  set from [$input getNet]
  if {[lindex [lmap iterm [$from getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0] eq $high} {
    set other $low
  } else {
    set other $high
  }
  set to [output_net $other]
  if {$to eq "NULL"} {
    set to [odb::dbNet_create $block "metal_step_bit$::env(METAL_STEP_BIT)"]
    [lindex [$other getITerms] [lsearch -exact [lmap iterm [$other getITerms] {$iterm isOutputSignal}] 1]] connect $to
  }
  move_pin $input $to
  lappend changed $from $to
  puts $log "revision bit $::env(METAL_STEP_BIT): [$buffer getName] from [$from getName] to [$to getName] ([[$other getMaster] getName])"
}

# The register D input nearest a spare cluster among those with a third of the period or more to
# spare at SS, and that cluster's two inverters in series in front of it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints 1
set inverters {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    dict lappend inverters [regsub {_[^_]*$} [$inst getName] {}] $inst
  }
}
set best {}
foreach inst [$block getInsts] {
  set load [$inst findITerm D]
  if {![string match *DF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || $load eq "NULL" || [$load getNet] eq "NULL"} {
    continue
  }
  lassign [$load getAvgXY] ok x y
  foreach {cluster cells} $inverters {
    lassign [[lindex $cells 0] getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {[llength $cells] < 2 || ($best ne "" && $distance >= [lindex $best 0])} {
      continue
    }
    if {[get_property [get_pins "[$inst getName]/D"] slack_max] > 392} {
      set best [list $distance [$load getNet] $load [lrange $cells 0 1]]
    }
  }
}
if {$best eq ""} {
  error "no register input near a spare cluster with room for two inverters"
}
lassign $best distance net load pair
lassign $pair first second
set first_in [lindex [lmap iterm [$first getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set second_in [lindex [lmap iterm [$second getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set first_out [lindex [lmap iterm [$first getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set second_out [lindex [lmap iterm [$second getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
lappend changed $net [$first_in getNet] [$second_in getNet]
set middle [odb::dbNet_create $block metal_trial_middle]
set after [odb::dbNet_create $block metal_trial_after]
foreach {iterm target} [list $first_in $net $first_out $middle $second_in $middle $second_out $after $load $after] {
  move_pin $iterm $target
}
lappend changed $middle $after
puts $log "spare inverters [$first getName] and [$second getName] in series on [$net getName] in front of [[$load getInst] getName]/D, [format %.1f [expr {$distance / 1000.0}]] um from the cluster"

# Only the changed nets lose their wires, and the router routes them alone
set changed [lsort -unique $changed]
global_route -start_incremental
foreach changed_net $changed {
  if {[$changed_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed_net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/metal_trial.drc.rpt -verbose 1
puts $log "nets changed: [join [lmap changed_net $changed {$changed_net getName}] { }]"
close $log

save_stage metal_trial
