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
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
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

# A register-to-register net of the clk_core domain, its driver and load the nearest pair to a
# spare cluster, and that cluster's two inverters in series into it
set inverters {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    dict lappend inverters [regsub {_[^_]*$} [$inst getName] {}] $inst
  }
}
set best {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match *DF* [$master getName]] || [string match spare_* [[$iterm getInst] getName]]} {
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok x y
  foreach {cluster cells} $inverters {
    if {[llength $cells] < 2} {
      continue
    }
    lassign [[lindex $cells 0] getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $driver $load [lrange $cells 0 1]]
    }
  }
}
if {$best eq ""} {
  error "no register-to-register net near a spare cluster"
}
lassign $best distance net driver load pair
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
puts $log "spare inverters [$first getName] and [$second getName] in series on [$net getName], from [[$driver getInst] getName] to [[$load getInst] getName], [format %.1f [expr {$distance / 1000.0}]] um from the cluster"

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
