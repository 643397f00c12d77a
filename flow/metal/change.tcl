# Release 1.2 on a routed 1.1 top, by metal alone: CTRL's flush-to-zero bit resets to 1, and the
# metal step of REVISION takes the value METAL_STEP. The script finds the pins to move by query,
# reconnects them without adding, moving or resizing a cell, and routes only the changed nets.
# Every other net is held: in this scratch session each of them becomes a special net whose
# shapes are special wires, so the router can neither move nor detour it. The patched DEF (with
# the changed nets unrouted) and the scratch DEF (with their new wires) are spliced afterwards.

source $::env(FLOW_DIR)/top/setup.tcl

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_CORES)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The cells' functions, for the cone comparison below
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_def $::env(REFERENCE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set log [open $reports_dir/change.txt w]
proc say {text} {
  puts $::log $text
  puts $text
}

proc inst_by_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

# Spares, tie pairs and the read-only code are dont_touch, which guards them against the
# repairs alone, so the flag is lifted around each reconnection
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

# Cone evaluation
# A net's value is computed from the Liberty function of its driver, back to leaves: register
# and latch outputs, ports, ties, blocks and the core reset after its synchronizer and test
# bypass. The reset is a leaf of its own so that the comparison can name its asserted state.
set function_cache {}
proc pin_expression {master pin} {
  global function_cache
  set key $master/$pin
  if {![dict exists $function_cache $key]} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    set text [expr {[llength $lib_pins] ? [get_property [lindex $lib_pins 0] function] : ""}]
    if {$text ne ""} {
      set text [string map {* & + | ! !} $text]
      set text [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$in(\1)}]
    }
    dict set function_cache $key $text
  }
  return [dict get $function_cache $key]
}

proc is_leaf_driver {iterm} {
  if {$iterm eq "NULL"} {
    return 1
  }
  set inst [$iterm getInst]
  if {[$inst getName] eq $::reset_inst} {
    return 1
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm CLKN] ne "NULL"} {
    return 1
  }
  return [expr {[pin_expression [$master getName] [[$iterm getMTerm] getName]] eq ""}]
}

# Leaves of a net's cone (net names), up to a depth
proc cone_leaves {net depth} {
  set driver [net_driver $net]
  if {[is_leaf_driver $driver] || $depth == 0} {
    return [list [$net getName]]
  }
  set leaves {}
  foreach input [input_iterms [$driver getInst]] {
    if {[$input getNet] eq "NULL"} {
      return [list [$net getName]]
    }
    lappend leaves {*}[cone_leaves [$input getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $leaves]
}

proc cone_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  array set in {}
  foreach input [input_iterms $inst] {
    set in([[$input getMTerm] getName]) [cone_value [$input getNet] $values]
  }
  return [expr [pin_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
}

# Value of a net for every assignment of the given leaves, as a list of 0 and 1
proc truth_table {net leaves} {
  set table {}
  set count [llength $leaves]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set bit 0} {$bit < $count} {incr bit} {
      dict set values [lindex $leaves $bit] [expr {($row >> $bit) & 1}]
    }
    lappend table [expr {[cone_value $net $values] & 1}]
  }
  return $table
}

# Core reset
# The core reset of the configuration registers is the output of the reset synchronizer's test
# bypass, active low as the RTL's rst_n
set reset_insts [inst_by_prefix u_core_reset.u_rst_mux]
if {[llength $reset_insts] != 1} {
  error "expected one core reset bypass u_core_reset.u_rst_mux, found [llength $reset_insts]"
}
set reset_inst [[lindex $reset_insts 0] getName]
set reset_net [[output_iterm [lindex $reset_insts 0]] getNet]
say "core reset: net [$reset_net getName] from $reset_inst, asserted at 0"

# Flush-to-zero bit of CTRL
set ftz_insts [lmap inst [inst_by_prefix u_config_regs.ctrl_ftz] {expr {[$inst findITerm D] ne "NULL" ? $inst : [continue]}}]
if {[llength $ftz_insts] != 1} {
  error "expected one register u_config_regs.ctrl_ftz, found [llength $ftz_insts]"
}
set ftz_reg [lindex $ftz_insts 0]
set ftz_d [$ftz_reg findITerm D]
set old_net [$ftz_d getNet]
set old_leaves [cone_leaves $old_net 8]
if {[$reset_net getName] ni $old_leaves} {
  error "the data of [$ftz_reg getName] does not depend on the core reset [$reset_net getName]"
}
lassign [iterm_xy $ftz_d] ftz_x ftz_y
say "CTRL flush-to-zero: [$ftz_reg getName] ([[$ftz_reg getMaster] getName]) at ([um $ftz_x], [um $ftz_y]), D on [$old_net getName], cone leaves $old_leaves"

# The new data function: the old one outside reset, and the other value in reset
set old_table [truth_table $old_net $old_leaves]
set reset_bit [lsearch -exact $old_leaves [$reset_net getName]]
set rows [lsearch -all $old_table *]
set reset_values [lsort -unique [lmap value $old_table row $rows {
  expr {(($row >> $reset_bit) & 1) == 0 ? $value : [continue]}
}]]
if {[llength $reset_values] != 1} {
  error "the data of [$ftz_reg getName] is not constant in reset"
}
set wanted_table [lmap value $old_table row $rows {
  expr {(($row >> $reset_bit) & 1) == 0 ? 1 - $reset_values : $value}
}]
say "  data in reset: $reset_values now, [expr {1 - $reset_values}] wanted; wanted table over the leaves: $wanted_table"

# Existing nets within reach whose cone has the same leaves and the wanted function. The nearer
# the net's driver, the shorter the new wire.
set reach [expr {30 * $units}]
set found {}
foreach inst [$block getInsts] {
  set driver [output_iterm $inst]
  if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [is_leaf_driver $driver]} {
    continue
  }
  set net [$driver getNet]
  if {$net eq $old_net} {
    continue
  }
  lassign [iterm_xy $driver] x y
  set distance [expr {abs($x - $ftz_x) + abs($y - $ftz_y)}]
  if {$distance > $reach} {
    continue
  }
  set leaves [cone_leaves $net 8]
  if {[lsort $leaves] ne [lsort $old_leaves]} {
    continue
  }
  if {[truth_table $net $old_leaves] eq $wanted_table} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
    lappend found [list $distance $net $loads]
  }
}
set found [lsort -integer -index 0 $found]
foreach candidate $found {
  lassign $candidate distance net loads
  say "  candidate net [$net getName], driver [um $distance] um away, feeds [join $loads {, }]: the wanted function, no cell"
}

# Spare gates of the nearest cluster: a spare inverter on the old data, and a spare NAND2 of that
# and the core reset. Used only where no existing net carries the function.
set spare_clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.*)_(inv[0-9]|nand[0-9])$} [$inst getName] -> cluster kind]} {
    dict set spare_clusters $cluster $kind $inst
  }
}
set spare_choice {}
foreach {cluster kinds} $spare_clusters {
  if {![dict exists $kinds inv0] || ![dict exists $kinds nand0]} {
    continue
  }
  lassign [iterm_xy [output_iterm [dict get $kinds nand0]]] x y
  set distance [expr {abs($x - $ftz_x) + abs($y - $ftz_y)}]
  if {$spare_choice eq "" || $distance < [lindex $spare_choice 0]} {
    set spare_choice [list $distance $cluster [dict get $kinds inv0] [dict get $kinds nand0]]
  }
}
if {$spare_choice ne ""} {
  lassign $spare_choice distance cluster spare_inv spare_nand
  # NAND2(NOT old, reset) is 1 in reset and the old data outside it
  set spare_table [lmap value $old_table row $rows {
    expr {(($row >> $reset_bit) & 1) == 0 ? 1 : $value}
  }]
  if {$spare_table eq $wanted_table} {
    say "  candidate spares of cluster $cluster ([um $distance] um away): [$spare_inv getName] on the old data, [$spare_nand getName] of that and the reset: the wanted function, two cells"
  } else {
    set spare_choice {}
    say "  the spares' NAND2 of the inverted data and the reset is not the wanted function (the register keeps its data inverted)"
  }
}

set changed [list $old_net]
if {[llength $found]} {
  lassign [lindex $found 0] distance new_net loads
  say "chosen: net [$new_net getName], which already carries the function, so no cell is used"
  move_pin $ftz_d $new_net
  lappend changed $new_net
} elseif {$spare_choice ne ""} {
  say "chosen: spares of cluster $cluster, since no net within [um $reach] um carries the function"
  set inverted [odb::dbNet_create $block metal_ftz_inverted]
  set reset_data [odb::dbNet_create $block metal_ftz_data]
  set inv_in [lindex [input_iterms $spare_inv] 0]
  lassign [input_iterms $spare_nand] nand_a nand_b
  lappend changed [$inv_in getNet] [$nand_a getNet] [$nand_b getNet] $inverted $reset_data $reset_net
  move_pin $inv_in $old_net
  move_pin [output_iterm $spare_inv] $inverted
  move_pin $nand_a $inverted
  move_pin $nand_b $reset_net
  move_pin [output_iterm $spare_nand] $reset_data
  move_pin $ftz_d $reset_data
} else {
  error "no existing net and no spare pair gives [$ftz_reg getName] its new data"
}
say "  [$ftz_reg getName]/D moved from [$old_net getName] to [[$ftz_d getNet] getName]; the old driver [[[net_driver $old_net] getInst] getName] stays with its inputs on their nets"

# Metal step of REVISION
# Each code bit is a kept buffer fed from one of a tie pair; a bit that changes moves the
# buffer's input to the other tie's output
set step $::env(METAL_STEP)
for {set bit 0} {$bit < 4} {incr bit} {
  set prefix "u_config_regs.g_revision\[$bit\].u_bit."
  set keep [$block findInst ${prefix}u_keep]
  set high [$block findInst ${prefix}u_tie_high]
  set low [$block findInst ${prefix}u_tie_low]
  if {"NULL" in [list $keep $high $low]} {
    error "REVISION bit $bit has no tie pair"
  }
  set input [$keep findITerm A]
  set from [$input getNet]
  set now [expr {[[net_driver $from] getInst] eq $high}]
  set wanted [expr {($step >> $bit) & 1}]
  if {$now == $wanted} {
    continue
  }
  set tie [expr {$wanted ? $high : $low}]
  set to [[output_iterm $tie] getNet]
  if {$to eq "NULL"} {
    set to [odb::dbNet_create $block metal_step_bit$bit]
    [output_iterm $tie] connect $to
  }
  move_pin $input $to
  lappend changed $from $to
  say "REVISION bit $bit: [$keep getName]/A from [$from getName] to [$to getName], the output of [$tie getName] ([[$tie getMaster] getName]), for step $step"
}

# Changed nets: unrouted in the patched DEF, routed alone in the scratch DEF
say "changed nets: [join [lmap net [lsort -unique $changed] {$net getName}] { }]"
source $::env(FLOW_DIR)/metal/route_changed.tcl
say "held nets: [route_changed_nets $changed $results_dir $reports_dir]"
close $log
