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
set global_route_adjustment 0.25

# Estimates price signal wires as M6 and M7, which the long buses over the slices take. The
# platform's mix of M2 to M7 is about three times as resistive, and the spine's short nets
# hardly notice the difference.
set signal_rc_layers {M6 M7}

# Pass-through bus: the inverter between the two stages stands in this channel, counted from
# the west, so each stage drives half the width on M6
set pass_channel 2
set pass_flop DFFHQNx3_ASAP7_75t_L
set pass_repeater INVx4_ASAP7_75t_L

# The west stage drives its half alone, and sign-off's extraction read up to 0.39 ns of slew at
# the inverter with the twin of pass_flop, so the scan swap gives it the strongest scan flop
set long_wire_flops {u_pt_west.q* SDFHx4_ASAP7_75t_L}

# Supplies: M5 straps over the top's own rows as in the slice, an M8 and M9 mesh over all
set strap_layer M5
set strap_width 0.216
set strap_pitch 4.32
# M8 every 5.4 um: with 10.8 um the slices' current came down too few stacks to their M5
# pins, and the drop at the slices' nodes reached 2.62% on VDD
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_stack_rows 6

# M9 straps on a 10 um pitch, so the 50 um bump pitch of each rail falls on it and every pad
# covers two straps of its rail. At 10.8 um the pads drifted against the straps, and one pad
# in three covered a single strap (2.78% drop on VDD in the first whole sign-off)
set bump_strap_pitch 10.0

# Bumps of each rail on this pitch, each a square pad on the M9 straps (um)
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9

# Resistance of the layers above M7, which the platform leaves out, from the extraction rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Power of each slice (mW), as the slice's own sign-off run measured it with the workload, for
# the flow's own drop analysis and for sign-off's, which takes a block's power from this figure.
# A revision's slice gives its own figure (SLICE_POWER_MW).
set slice_power_mw [expr {[info exists ::env(SLICE_POWER_MW)] && $::env(SLICE_POWER_MW) ne "" ? $::env(SLICE_POWER_MW) : 23.5}]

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

# Spare clusters along the spine (um apart), more where the registers of these groups gather,
# and one this far in from each end of the pass-through columns (um)
set spare_spine_pitch 25
set spare_dense {issue {u_op_queue.*} ring {u_ring_target.*}}
set spare_column_inset 4.32

# Global placement
set place_density 0.55

# Fillers only: decap cells placed behind the router can break spacing to its wires
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Clock trees: LVT buffers, wires priced as the M5 and M6 of the trunks. The slew aim is at SS,
# where the tree is built; sign-off holds clock pins to 60 ps at TT.
set clock_rc_layers {M5 M6}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# Repair margins, ps
set setup_margin 20
# The first routed top kept only +1 ps of hold at FF in sign-off (2.7 ps in the flow), so
# hold is repaired to 15 ps here.
set hold_margin 15

# Every input is captured at its pin, and its hold is measured from the mean register's early
# clock to the capturing register's late one. That costs about 70 ps at SS on each of some
# 1,150 inputs, so hold repair may use the kit's delay cells, which take about half the cells
# that buffers do.
set hold_cells {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 60

# Delay chains at the head of early nets, and the delay of one cell at each corner (ps)
set early_delay_cell HB4xp67_ASAP7_75t_L

# Only scan shift checks the resets' hold, so each takes a delay cell at its port even where
# repair has already put a buffer there. Without one, rst_core_n to its synchronizer held by
# 2.6 ps in flat shift-mode timing, and missed by 1.8 ps once the tree had changed.
set reset_ports {rst_core_n rst_ring_n}
set early_delays {slow 55 fast 30}
set port_buffer_cell BUFx4_ASAP7_75t_L
