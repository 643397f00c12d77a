# vfpu at the 1 GHz speed grade (level vfpu_1ghz), scan shift mode (ps, fF): the same as the base revision's, since shift stays at 100 MHz
source /opt/signoff/sdc.tcl

# clk_core from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_ring from the tester
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# The tester runs the two clocks without a fixed phase, so the handshake crossings keep the functional bound of one period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The handshake needs no hold check across the crossing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The acknowledge and the read data go back to the ring the same way.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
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

# Test mode puts the resets straight on the logic.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Timing views are written without drivers (PORT_DRIVERS=0), because the driver's delay would land in every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# tester inputs and outputs on clk_ring
set ring_inputs [get_ports {ring_in_* rst_ring_n scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# tester inputs and outputs on clk_core
set core_inputs [get_ports {op_valid op_data* ld_valid ld_data* st_ready pt_in* rst_core_n scan_en}]
set core_outputs [get_ports {op_ready cpl_* ld_ready st_valid st_data* pt_out*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
