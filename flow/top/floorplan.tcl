# Top floorplan: slices about the spine, channels, pins and the supply mesh

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Outline from the slice and the spacing between slices
set core_width [expr {2 * $edge_column + $slice_columns * $slice_width + ($slice_columns - 1) * $channel}]
set core_height [expr {2 * $slice_height + $spine}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: die %.2f x %.2f um (%.2f to 1), slices %.2f um square" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width]

# A revision on the base floorplan takes outline, slice places and pins from the base database
set base_floorplan [expr {[info exists ::env(BASE_FLOORPLAN)] ? $::env(BASE_FLOORPLAN) : ""}]
if {$base_floorplan ne ""} {
  source $base_floorplan
  lassign $base_die - - die_width die_height
  puts [format "Outline: the base's, die %s, core %s" $base_die $base_core]
  initialize_floorplan -site asap7sc7p5t -die_area $base_die -core_area $base_core
} else {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
source $platform_dir/openRoad/make_tracks.tcl

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
foreach inst $slices {
  regexp {([0-9]+)$} [$inst getName] -> index
  lassign [slice_place $index $slice_width $slice_height] x y orientation
  if {$base_floorplan ne ""} {
    set place [lsearch -inline -index 0 $base_places [$inst getName]]
    if {$place eq ""} {
      error "no base place for [$inst getName]"
    }
    lassign $place - - x y orientation
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {*}[lmap value [concat $block_halo $block_halo] {expr {round($value * $dbu)}}]
  puts [format "Slice %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Taps, also in the short rows of the channels and end columns, whose endcaps are taps too
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $block_halo 0] -halo_width_y [lindex $block_halo 1]

# Channels between columns take repeaters and clock buffers only
for {set column 1} {$column < $slice_columns} {incr column} {
  set x [expr {$core_margin + $edge_column + $column * ($slice_width + $channel) - $channel}]
  foreach y [list $core_margin [expr {$core_margin + $slice_height + $spine}]] {
    create_blockage -region [list $x $y [expr {$x + $channel}] [expr {$y + $slice_height}]] -soft
  }
}

# The revision code's ties stay one of each a bit, beside their buffer
set revision_cells [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] *g_revision*]
if {[llength $revision_cells] != 24} {
  error "[llength $revision_cells] cells of the revision code, 24 expected"
}
set_dont_touch [get_cells $revision_cells]
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

source $::env(FLOW_DIR)/top/pdn.tcl

if {$base_floorplan ne ""} {
  foreach pin $base_pins {
    lassign $pin name layer x y
    if {[$block findBTerm $name] eq "NULL"} {
      error "the base's pin $name is not a port of this netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  set ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
  if {[llength $base_pins] != [llength $ports]} {
    error "[llength $ports] ports against [llength $base_pins] base pins"
  }
  puts "Pins: [llength $base_pins] at the base's places"
} else {
  # Load and store bits run straight up from under the slice pins that take them, those of
  # the column's north slice two tracks east of the south slice's
  foreach inst $slices {
    regexp {([0-9]+)$} [$inst getName] -> index
    set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set shift [expr {($index % 2) * 0.128}]
    foreach {slice_pin top_pin} {iss_ld_data ld_data sto_data st_data} {
      for {set bit 0} {$bit < 64} {incr bit} {
        set pin_box [[$slice findMTerm "$slice_pin\[$bit\]"] getBBox]
        set x [expr {$x0 + $shift + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name "$top_pin\[[expr {64 * $index + $bit}]\]" -layer $vertical_pin_layer \
          -location [list $x 0] -force_to_die_boundary
      }
    }
  }
  set middle [expr {$die_width / 2}]
  place_pin_groups bottom $vertical_pin_layer {handshake {ld_valid ld_ready st_valid st_ready}} \
    [expr {$middle - 4}] [expr {$middle + 4}] {}

  # Front end, ring and test pins north about the middle, where the spine's control sits;
  # each column's scan pins above that column
  place_pin_groups top $vertical_pin_layer $north_groups [expr {$middle - 60}] [expr {$middle + 60}] {}
  for {set column 0} {$column < $slice_columns} {incr column} {
    set x [expr {$core_margin + $edge_column + $column * ($slice_width + $channel)}]
    set chains {}
    for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
      lappend chains "$scan_in_port\\\[$chain\\\]" "$scan_out_port\\\[$chain\\\]"
    }
    if {$column == $slice_columns / 2 - 1} {
      lappend chains "$scan_in_port\\\[16\\\]" "$scan_out_port\\\[16\\\]"
    }
    place_pin_groups top $vertical_pin_layer [list scan $chains] [expr {$x + 10}] [expr {$x + 30}] {}
  }

  # Pass-through bits enter and leave at the same height
  set from [expr {$core_margin + 1}]
  set to [expr {$die_height - $core_margin - 1}]
  place_pin_groups left $horizontal_pin_layer {pass {pt_in*}} $from $to {}
  place_pin_groups right $horizontal_pin_layer {pass {pt_out*}} $from $to {}
}

# Pass-through bits, each in the rows at the height of its pins: the first stage in the west
# column, the inverter between the stages in the middle channel, the second stage and the
# output inverter in the east column. The two long nets of a bit then run straight on M6
# over the slices, in two halves of about 180 um.
proc port_flop {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
          return $inst
        }
        set next [[$inst getFirstOutput] getNet]
      }
      if {$next eq ""} {
        return ""
      }
      set net $next
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        return $inst
      }
      set net [[$inst getFirstInput] getNet]
    }
  }
  return ""
}
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "pass-through net [$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

set east_x [expr {$die_width - $core_margin - $edge_column}]
set middle_x [expr {$core_margin + $edge_column + $pass_channel * ($slice_width + $channel) - $channel}]
set west_rows [strip_rows $core_margin [expr {$core_margin + $edge_column}]]
set middle_rows [strip_rows $middle_x [expr {$middle_x + $channel}]]
set east_rows [strip_rows $east_x [expr {$east_x + $edge_column}]]
set bits 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_in(\[[0-9]+\])?$} [$bterm getName] -> index]} {
    continue
  }
  set west [port_flop $bterm]
  set east [port_flop [$block findBTerm "pt_out$index"]]
  if {$west eq "" || $east eq ""} {
    error "pass-through bit $index has no register stage"
  }
  set west_net [[$west findITerm QN] getNet]
  set middle [only_load $west_net]
  set middle_net [[$middle getFirstOutput] getNet]
  if {[only_load $middle_net] ne $east} {
    error "pass-through bit $index does not run from the west stage to the east stage through one inverter"
  }
  set output [only_load [[$east findITerm QN] getNet]]

  # Drivers for 180 um of wire each, with the slew well inside the limit
  $west swapMaster [[ord::get_db] findMaster $pass_flop]
  $middle swapMaster [[ord::get_db] findMaster $pass_repeater]

  # Repair upsized the inverter for its own half and loaded the west stage's half past the
  # slew limit (CKINVDCx16 took 0.39 ns at its input at SS), so the inverter keeps its size
  $middle setDoNotTouch 1

  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_near $west west_rows $core_margin $y
  place_near $middle middle_rows [expr {$middle_x + $channel / 2}] $y
  place_near $output east_rows $die_width $y
  place_near $east east_rows $die_width $y
  incr bits
}
puts "Pass-through: $bits bits placed at the height of their pins, inverters in channel $pass_channel"

set_routing_layers -signal $signal_layers -clock $clock_layers

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/1_floorplan.$net.grid.rpt
}

report_design_area
save_stage 1_floorplan
