# vfpu at the 1 GHz speed grade (level vfpu_1ghz), functional mode (ps, fF): the base constraints with clk_core at 1.000 ns; every port delay stays as the specification gives it
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Ring accesses cross by a request/acknowledge handshake with the data held stable, so each crossing is bounded to one core period instead of being timed.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The held data and the request need no hold check across the handshake.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The acknowledge and the read data go back to the ring the same way.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The acknowledge and the read data need no hold check across the handshake.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# No test mode is active.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written without drivers (PORT_DRIVERS=0), because the driver's delay would land in every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# front end, north
set_input_delay {*}$core -max 530 [get_ports {op_valid op_data*}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data*}]
set_output_delay {*}$core -max 530 [get_ports {op_ready cpl_*}]
set_output_delay {*}$core -min 0 [get_ports {op_ready cpl_*}]

# register ring, north
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# load/store unit, south
set_input_delay {*}$core -max 470 [get_ports {ld_valid ld_data* st_ready}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data* st_ready}]
set_output_delay {*}$core -max 470 [get_ports {ld_ready st_valid st_data*}]
set_output_delay {*}$core -min 0 [get_ports {ld_ready st_valid st_data*}]

# pass-through bus, west to east
set_input_delay {*}$core -max 640 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 590 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# scan, north: chains 0 to 15 on clk_core, chain 16 on clk_ring
set core_chains [get_ports scan_en]
set core_chain_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chains [get_ports "scan_in\[$chain\]"]
    lappend core_chain_ends [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 530 $core_chains
set_input_delay {*}$core -min 0 $core_chains
# The chains end in the slices' lockup latches, which launch on the falling edge. Nothing reads the
# chain outputs in this mode; they keep 100 ps for the wire beyond the pin, and shift mode holds
# them to their own budget.
set_output_delay {*}$core -max 100 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Each reset is asynchronous and enters through its own three-flop synchronizer, so its only bound is one period of that domain.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# The synchronizer's first stage needs no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# Same for the ring reset, bounded to one ring period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n]
# The synchronizer's first stage needs no hold check.
set_false_path -hold -from [get_ports rst_ring_n]
