# Slice settings, read by every stage and by the floorplan check

# Outline
set target_utilization 0.50
set utilization_tolerance 0.03
# Tracks, rows and sites all repeat on this step, so placed copies line up with the top's grid
set outline_step 2.16
set core_margin 0.54

# Register-file macros, one per read operand, west to east by instance name
set macro_master fakeregfile_64x64
set macro_orientation R0
# Halo: rows, rails and cells keep this far off each macro (um). A macro's west edge lies midway
# between two straps, so a strap column stands 1.08 um west of it: at a halo of 0.54 the rails of
# the rows beside the macro run past that column and take its vias. (At 1.08 they ended on the
# strap's centre line, lost those vias, and were fed 4.32 um further out.)
set macro_halo {0.54 0.54}

# Taps, one every 25 um as the kit places them
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
set route_adjustment 0.25

# Fill in both flavours, so that each gap matches the implant of its neighbours: decap where it
# fits, plain filler in the rest
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Supplies: M5 straps that cross the macros' M4 rails, promoted to pins
set strap_layer M5
set strap_width 0.216
set strap_pitch 4.32

# Pins, south edge, west to east in these groups
set pin_edge bottom
set pin_layer M5
set pin_groups {
  issue     {rst_n iss_valid iss_opcode* iss_dst* iss_src_a* iss_src_b* iss_src_c* iss_mask* iss_rm* iss_ftz}
  load      {iss_ld_data*}
  clock     {clk_core}
  store     {sto_valid sto_data*}
  flags     {replay full}
  reports   {rpt_valid rpt_flags*}
  scan      {scan_en scan_in* scan_out*}
}

# Lane registers fixed in the middle of each lane's half, over this share of the core height
set lane_anchors {w_result_q e2_multiplicand}
set lane_anchor_band {0.2 0.55}

# Scan
set scan_enable_port scan_en
set scan_chains {clk_core 8}
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_L
set scan_max_fanout 16
set sync_first_stage_patterns {}

# Spare clusters on a grid of rows and columns over the core, about 22 um apart
set spare_grid {4 4}

# Global placement
set place_density 0.62

# Port buffers
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree: LVT buffers, wires priced as the M4 and M5 that it routes on. The slew aim is at
# SS, where the tree is built; sign-off holds clock pins to 60 ps at TT.
set clock_rc_layers {M4 M5}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# The register files hang on the register tree by a branch of their own, aimed this far ahead of
# the registers' mean arrival: their pins want 50 ps of hold, while their write and address paths
# have hundreds of ps of setup to spare. Each clock pin loads 25 fF.
set clock_macro_trunk BUFx12f_ASAP7_75t_L
set clock_macro_leaf BUFx12f_ASAP7_75t_L
set clock_macro_lead 40

# Leaf buffers of that branch stand this far west of each macro (um): on the supply column one
# strap pitch west of the column nearest the macro's edge
set clock_macro_setback [expr {$strap_pitch / 4 + $strap_pitch}]

# Repair margins, ps. Hold inside the slice reads a few ps worse in flat timing than alone.
set setup_margin 20
set hold_margin 8

# ECO on extracted wires, where little is left to foresee
set eco_setup_margin 5
set eco_hold_margin 5

# Floorplan check
set pin_sides {bottom *}
set macro_orientations [list $macro_master $macro_orientation]
set keepout_min $macro_halo
