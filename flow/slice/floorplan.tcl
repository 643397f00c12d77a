# Slice floorplan: outline, register-file macros, taps, pins and supplies

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/save.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(SCRIPTS_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area of the scan-inserted netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_flops [scan_flop_count $block]
set scan_area [scan_area_increase $block]
set lockup_area [expr {[lindex $scan_chains 1] * [master_area $lockup_master]}]
set logic_area [expr {$cell_area + $scan_area + $lockup_area}]

# Square core at the target utilization, taps included, on the outline step
set tap_area [master_area $tap_master]
set row_height [expr {[[[ord::get_db] findMaster $tap_master] getHeight] / double($dbu)}]
set side [expr {sqrt(($logic_area + $macro_area) / $target_utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int($side / $row_height)}]
  set taps [expr {$rows * (2 + ceil($side / $tap_distance))}]
  set side [expr {sqrt(($logic_area + $macro_area + $taps * $tap_area) / $target_utilization)}]
}
set die_side [expr {ceil(($side + 2 * $core_margin) / $outline_step) * $outline_step}]
puts [format "Outline: cells %.1f um2, scan %+.1f um2 (%d flops), lockups %.1f um2, macros %.1f um2, taps ~%.1f um2" \
  $cell_area $scan_area $scan_flops $lockup_area $macro_area [expr {$taps * $tap_area}]]
puts [format "Outline: core side %.2f um at %.0f%%, die %.2f x %.2f um" $side [expr {100 * $target_utilization}] $die_side $die_side]

# A revision on the base floorplan takes outline, macro places and pins from the base database
set base_floorplan [expr {[info exists ::env(BASE_FLOORPLAN)] ? $::env(BASE_FLOORPLAN) : ""}]
if {$base_floorplan ne ""} {
  source $base_floorplan
  puts [format "Outline: the base's, die %s, core %s" $base_die $base_core]
  initialize_floorplan -site asap7sc7p5t -die_area $base_die -core_area $base_core
} else {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
}
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Straps every half pitch, supplies alternating, centred on the core
set strap_step [expr {$strap_pitch / 2}]
set core_width [expr {$core_urx - $core_llx}]
set strap_offset [expr {($core_width - floor(($core_width - 2.0) / $strap_step) * $strap_step) / 2}]

# Macros along the north edge, each at the east end of its third of the core, so that
# every pin edge (west in R0) opens onto a channel of logic that runs down to the lanes.
# A macro's west edge lies midway between two straps, so no strap ends on its edge.
set third [expr {$core_width / [llength $macros]}]
set position 0
foreach inst [lsort -command compare_inst_names $macros] {
  incr position
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set grid_origin [expr {$core_llx + $strap_offset + $strap_step / 2}]
  set x [expr {$grid_origin + [snap_down [expr {$core_llx + $position * $third - $width - $grid_origin}] $strap_step]}]
  # On the M4 grid, so that the macro's pins sit on tracks
  set y [snap_down [expr {$core_ury - $height}] 0.048]
  if {$base_floorplan ne ""} {
    set place [lsearch -inline -index 0 $base_places [$inst getName]]
    if {$place eq "" || [lindex $place 4] ne $macro_orientation} {
      error "no base place in $macro_orientation for [$inst getName]"
    }
    lassign $place - - x y
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
  $inst setPlacementStatus FIRM
  set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $macro_orientation]
}

# Taps and ties
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

# Supplies
source $::env(FLOW_DIR)/slice/pdn.tcl

# Pins on the free tracks between the straps, or where the base has them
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
  set pin_count [place_pin_groups $pin_edge $pin_layer $pin_groups \
    [expr {$core_llx + 0.5}] [expr {$core_urx - 0.5}] [strap_ranges $pin_layer 0.1]]
  puts "Pins: $pin_count on the $pin_edge edge"
}

# Lanes: the two are wired alike, so the placer may take either for the west half. A few
# registers of each, fixed in a column at the middle of its half, settle lane 0 in the west.
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_rows [strip_rows $core_llx $core_urx]
foreach lane {0 1} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $lane_anchors {
      if {[string match "u_lane$lane.$pattern\\\[*" $name]} {
        lappend registers [list $name $inst]
      }
    }
  }
  if {[llength $registers] < 2} {
    error "lane $lane has no registers named $lane_anchors"
  }
  set registers [lmap entry [lsort -dictionary -index 0 $registers] {lindex $entry 1}]
  set x [expr {$core_llx + (0.25 + 0.5 * $lane) * $core_width}]
  lassign $lane_anchor_band low high
  set step [expr {($high - $low) * ($core_ury - $core_lly) / ([llength $registers] - 1)}]
  set index 0
  foreach inst $registers {
    place_near $inst core_rows $x [expr {$core_lly + $low * ($core_ury - $core_lly) + $index * $step}]
    incr index
  }
  puts [format "Lane %d: %d registers fixed about x = %.1f um" $lane [llength $registers] $x]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/1_floorplan.$net.grid.rpt
}

report_design_area
save_stage 1_floorplan
