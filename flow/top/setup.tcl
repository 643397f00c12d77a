# Top settings, read by every stage and by the floorplan check

# Outline: two rows of four slice columns about a central spine, with a column for the
# pass-through stages at each end. Every step is a multiple of 2.16 um, so the slices'
# tracks, rows and sites line up with the top's.
set slice_master vfpu_slice
set slice_columns 4
set core_margin 2.16
set edge_column 8.64
set channel 10.8
set spine 21.6
set outline_aspect {2.0 0.2}
set channel_max 12
set block_halo {0.54 0.54}
set keepout_min $block_halo

# Slice k of column c = k / 2: the south row is mirrored about the x axis so that both rows
# turn their pin edge to the spine
proc slice_place {index width height} {
  set column [expr {$index / 2}]
  set x [expr {$::core_margin + $::edge_column + $column * ($width + $::channel)}]
  if {$index % 2 == 0} {
    return [list $x $::core_margin MX]
  }
  return [list $x [expr {$::core_margin + $height + $::spine}] R0]
}

# Taps and ties
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Routing: M8 and M9 carry the supply mesh alone
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Estimates price signal wires as M6 and M7, which the long buses over the slices take. The
# platform's mix of M2 to M7 is about three times as resistive, and the spine's short nets
# hardly notice the difference.
set signal_rc_layers {M6 M7}

# Pass-through bus: the inverter between the two stages stands in this channel, counted from
# the west, so each stage drives half the width on M6
set pass_channel 2
set pass_flop DFFHQNx3_ASAP7_75t_L
set pass_repeater INVx4_ASAP7_75t_L

# Supplies: M5 straps over the top's own rows as in the slice, an M8 and M9 mesh over all
set strap_layer M5
set strap_width 0.216
set strap_pitch 4.32
set mesh_width 1.6
set mesh_pitch 10.8

# Pins
set vertical_pin_layer M7
set horizontal_pin_layer M6
set pin_sides {
  top op_* top cpl_* top ring_* top scan_* top test_mode top clk_* top rst_*
  bottom ld_* bottom st_* left pt_in* right pt_out*
}
set north_groups {
  clocks    {clk_ring rst_ring_n ring_*}
  ops       {op_valid op_ready op_data*}
  core      {clk_core rst_core_n test_mode scan_en}
  done      {cpl_*}
}

# Scan: four top chains a column, each through two chains of each of the column's slices
set scan_enable_port scan_en
set scan_chains {clk_core 16 clk_ring 1}
set scan_in_port scan_in
set scan_out_port scan_out
set slice_scan_chains 8
set lockup_master DLLx1_ASAP7_75t_L
set scan_max_fanout 16
set sync_first_stage_patterns {*.meta$* *.meta}

# Global placement
set place_density 0.55
