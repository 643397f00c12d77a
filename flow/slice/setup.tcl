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
set macro_halo {1.08 0.54}

# Taps, one every 25 um as the kit places them
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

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

# Global placement
set place_density 0.62

# Floorplan check
set pin_sides {bottom *}
set macro_orientations [list $macro_master $macro_orientation]
set keepout_min $macro_halo
