# Trial, not released: a spare flop of the routed 1.2 top joins a scan chain by metal alone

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
read_def $::env(REFERENCE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set log [open $reports_dir/spare_flop.txt w]
proc say {text} {
  puts $::log $text
  puts $text
}

proc um {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

proc distance {from to} {
  lassign [iterm_xy $from] x0 y0
  lassign [iterm_xy $to] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spares are dont_touch, which guards them against the repairs alone, so the flag is lifted
# around each reconnection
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
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects state $kept {
    $object setDoNotTouch $state
  }
  return $old
}

# Port at the root of a net, up through buffers and clock gates, with the cells passed
set root_cache {}
proc net_root {net} {
  global root_cache
  set name [$net getName]
  if {[dict exists $root_cache $name]} {
    return [dict get $root_cache $name]
  }
  set cells {}
  set port ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [[$inst getMaster] getName]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set root_cache $name [list $port $cells]
  return [list $port $cells]
}

proc clock_port {inst} {
  return [lindex [net_root [[$inst findITerm CLK] getNet]] 0]
}

# Chain lists
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

set chain_lines [read_lines $::env(CHAINS)]
set slice_lengths {}
foreach line [read_lines $::env(SLICE_CHAINS)] {
  if {[lindex $line 0] eq "chain"} {
    dict set slice_lengths [lindex $line 1] [lindex $line 3]
  }
}

# Flops of a chain line from scan_in on: the top's own and those of the slice chains it runs through
proc chain_flops {line} {
  set count [lindex $line 3]
  foreach item [lrange $line 4 end] {
    if {[regexp {^[^/]+/([0-9]+)$} $item -> slice_chain]} {
      incr count [dict get $::slice_lengths $slice_chain]
    }
  }
  return $count
}

proc inversion {flops} {
  return [expr {$flops % 2 ? "inverting" : "non-inverting"}]
}

# Spare flops
# An unused spare flop has D, SI and SE on its cluster's TIELO and an open output
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.*)_flop[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  set tie [[$inst findITerm SI] getNet]
  set tie_driver [net_driver $tie]
  if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]
      || [[$inst findITerm SE] getNet] ne $tie || [[$inst findITerm D] getNet] ne $tie
      || [[output_iterm $inst] getNet] ne "NULL"} {
    say "spare [$inst getName] is not unused, so it is left out"
    continue
  }
  dict set spares [$inst getName] [list $cluster [clock_port $inst]]
}
say "unused spare flops: [dict size $spares], on [lsort -unique [lmap {name value} $spares {lindex $value 1}]]"

# Candidate links
# A link is two top flops in a row of a chain, with the next flop's SI on the previous flop's
# output net. Links with a hold buffer between them are left out: the spare would have to go in
# front of or behind the buffer, which doubles the nets to reroute.
set reach [expr {30 * $units}]
set candidates {}
set links 0
set chain_flop_names {}
foreach line $chain_lines {
  lassign $line word chain clock length
  set items [lrange $line 4 end]
  set insts [lmap name $items {$block findInst $name}]
  foreach inst $insts {
    if {$inst ne "NULL"} {
      dict set chain_flop_names [$inst getName] $chain
    }
  }
  for {set index 0} {$index < [llength $items] - 1} {incr index} {
    set previous [lindex $insts $index]
    set next [lindex $insts $index+1]
    if {$previous eq "NULL" || $next eq "NULL" || [$next findITerm SI] eq "NULL"
        || [output_iterm $previous] eq "NULL" || [$previous findITerm SI] eq "NULL"} {
      continue
    }
    set from [output_iterm $previous]
    set to [$next findITerm SI]
    if {[$from getNet] ne [$to getNet]} {
      continue
    }
    if {[clock_port $previous] ne $clock || [clock_port $next] ne $clock} {
      error "link [$previous getName] to [$next getName] of chain $chain is not on $clock"
    }
    incr links
    set direct [distance $from $to]
    set leaf [[$previous findITerm CLK] getNet]
    dict for {name value} $spares {
      lassign $value cluster spare_clock
      if {$spare_clock ne $clock} {
        continue
      }
      set spare [$block findInst $name]
      set added [expr {[distance $from [$spare findITerm SI]] + [distance [output_iterm $spare] $to] - $direct}]
      if {$added > $reach} {
        continue
      }
      set spare_leaf [[$spare findITerm CLK] getNet]
      set same_leaf [expr {$leaf eq $spare_leaf && [[$next findITerm CLK] getNet] eq $spare_leaf}]
      lappend candidates [list [expr {!$same_leaf}] $added $chain [expr {$index + 1}] $previous $next $spare $cluster]
    }
  }
}
say "links with the next SI on the previous flop's output: $links; within [um $reach] um of added wire from a spare flop on their clock: [llength $candidates]"

# The chosen link: the three flops on one leaf of the tree, so the new links see no skew beyond
# that leaf's, and then the least added wire
set nearest [lindex [lsort -real -index 1 $candidates] 0]
set candidates [lsort -integer -index 0 [lsort -real -index 1 $candidates]]
if {[llength $candidates] == 0} {
  error "no chain link within [um $reach] um of a spare flop on its clock"
}
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate other_leaf added chain position previous next spare cluster
  say [format "  candidate chain %2d link %3d: %s -> %s, spare %s, %s um more wire, %s" $chain $position \
    [$previous getName] [$next getName] [$spare getName] [um $added] [expr {$other_leaf ? "other leaves" : "one leaf"}]]
}
lassign [lindex $candidates 0] other_leaf added chain position previous next spare cluster
lassign $nearest - nearest_added nearest_chain - nearest_previous nearest_next nearest_spare
set reason [expr {$other_leaf ? "no link shares a leaf of the tree with a spare flop, so the one with the least added wire is taken"
  : "the two flops and the spare share one leaf of the tree, so the new links see no skew beyond that leaf's, and of such links this one adds the least wire"}]

set scan_out [output_iterm $previous]
set scan_in [$next findITerm SI]
set link_net [$scan_out getNet]
set spare_in [$spare findITerm SI]
set spare_out [output_iterm $spare]
set tie_net [$spare_in getNet]
set leaf [[$spare findITerm CLK] getNet]
lassign [net_root $leaf] clock_root clock_cells
set chain_line [lsearch -inline -index 1 $chain_lines $chain]
say "chosen: chain $chain ([lindex $chain_line 2]), link $position of [lindex $chain_line 3] top flops, [$previous getName] -> [$next getName] on net [$link_net getName] ([um [distance $scan_out $scan_in]] um)"
say "  spare [$spare getName] of cluster $cluster, [um $added] um more wire"
say "  clocks: [$previous getName] on [[[$previous findITerm CLK] getNet] getName], [$next getName] on [[[$next findITerm CLK] getNet] getName], [$spare getName] on [$leaf getName], which comes from port $clock_root through [llength $clock_cells] cells ([join $clock_cells { }])"
say "  why: $reason"
if {$nearest_spare ne $spare || $nearest_previous ne $previous} {
  say "  the least added wire ([um $nearest_added] um) is at [$nearest_previous getName] -> [$nearest_next getName] of chain $nearest_chain with [$nearest_spare getName], whose flops are not all on one leaf"
}

# Scan enable branch
# The spare's SE goes to the net of the nearest SE pin of a chain flop
set enable {}
set spare_enable [$spare findITerm SE]
foreach name [dict keys $chain_flop_names] {
  set inst [$block findInst $name]
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set gap [distance $spare_enable $pin]
  if {$enable eq "" || $gap < [lindex $enable 0]} {
    set enable [list $gap $pin]
  }
}
lassign $enable gap enable_pin
set enable_net [$enable_pin getNet]
lassign [net_root $enable_net] enable_root enable_cells
if {$enable_root ne "scan_en"} {
  error "the SE net [$enable_net getName] of [pin_name $enable_pin] does not come from scan_en"
}
set enable_loads [llength [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
say "scan enable: net [$enable_net getName] ($enable_loads loads, from port scan_en through [llength $enable_cells] cells), nearest SE pin [pin_name $enable_pin] [um $gap] um from the spare's"

# Reconnection
# SPARE_HOLD_LINK (in or out) puts the cluster's hold cell in series on that link
set hold_link [expr {[info exists ::env(SPARE_HOLD_LINK)] ? $::env(SPARE_HOLD_LINK) : ""}]
set changed [list $link_net $tie_net $enable_net]
set reference_nets $changed
set spare_net [odb::dbNet_create $block metal_spare_scan]
lappend changed $spare_net
set used [list [$spare getName]]
if {$hold_link ne ""} {
  set hold [$block findInst spare_${cluster}_hold0]
  if {$hold eq "NULL"} {
    error "cluster $cluster has no hold cell"
  }
  set hold_in [lindex [lmap iterm [$hold getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {[$hold_in getNet] ne $tie_net} {
    error "the hold cell [$hold getName] is not on its cluster's tie"
  }
  set hold_net [odb::dbNet_create $block metal_spare_hold]
  lappend changed $hold_net
  lappend used [$hold getName]
  move_pin [output_iterm $hold] $hold_net
}
move_pin $spare_out $spare_net
switch -- $hold_link {
  in {
    move_pin $hold_in $link_net
    move_pin $spare_in $hold_net
    move_pin $scan_in $spare_net
  }
  out {
    move_pin $spare_in $link_net
    move_pin $hold_in $spare_net
    move_pin $scan_in $hold_net
  }
  "" {
    move_pin $spare_in $link_net
    move_pin $scan_in $spare_net
  }
  default {
    error "SPARE_HOLD_LINK is in, out or empty, not $hold_link"
  }
}
move_pin $spare_enable $enable_net
say "cells used: [join $used {, }]; [$spare getName]/D stays on [$tie_net getName], since a real change would give it its function"
say "  [pin_name $spare_in] from [$tie_net getName] to [[$spare_in getNet] getName]"
say "  [pin_name $spare_out] drives [$spare_net getName]"
if {$hold_link ne ""} {
  say "  [$hold getName] in series on the $hold_link link: [pin_name $hold_in] on [[$hold_in getNet] getName], [pin_name [output_iterm $hold]] drives [$hold_net getName]"
}
say "  [pin_name $scan_in] from [$link_net getName] to [[$scan_in getNet] getName]"
say "  [pin_name $spare_enable] from [$tie_net getName] to [$enable_net getName]"

# Chain list of the changed top
# The spare flop's QN adds one inversion to the chain
set flops_before [chain_flops $chain_line]
set items [lrange $chain_line 4 end]
set items [linsert $items $position [$spare getName]]
set changed_line [list chain $chain [lindex $chain_line 2] [expr {[lindex $chain_line 3] + 1}] {*}$items]
set file [open $results_dir/scan_chains.txt w]
foreach line $chain_lines {
  puts $file [expr {[lindex $line 1] == $chain ? $changed_line : $line}]
}
close $file
set file [open $results_dir/spare_link.txt w]
puts $file "top chain position flop flops inversion"
puts $file "1.2 $chain - - $flops_before [inversion $flops_before]"
puts $file "trial $chain [expr {$position + 1}] [$spare getName] [expr {$flops_before + 1}] [inversion [expr {$flops_before + 1}]]"
close $file
say "chain $chain: [$spare getName] at position [expr {$position + 1}] from scan_in, $flops_before flops ([inversion $flops_before]) now [expr {$flops_before + 1}] ([inversion [expr {$flops_before + 1}]])"

# Endpoints of the old link and of the new ones, for the timing comparison
set file [open $results_dir/link_pins.txt w]
puts $file "old [pin_name $scan_in]"
puts $file "in [pin_name $spare_in]"
puts $file "out [pin_name $scan_in]"
close $file
set file [open $results_dir/reference_nets.txt w]
puts $file [join [lmap net [lsort -unique $reference_nets] {$net getName}] \n]
close $file
set file [open $results_dir/added_nets.txt w]
foreach net $changed {
  if {$net ni $reference_nets} {
    puts $file [$net getName]
  }
}
close $file

# Changed nets: unrouted in the patched DEF, routed alone in the scratch DEF
say "changed nets: [join [lmap net [lsort -unique $changed] {$net getName}] { }]"
source $::env(FLOW_DIR)/metal/route_changed.tcl
say "held nets: [route_changed_nets $changed $results_dir $reports_dir]"
close $log
