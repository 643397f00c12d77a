# vfpu_slice at the 1 GHz speed grade (level vfpu_slice_1ghz), scan shift mode (ps, fF): the same as the base revision's, since shift stays at 100 MHz
source /opt/signoff/sdc.tcl

# clk_core from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Every scan flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# Timing views are written without drivers (PORT_DRIVERS=0), because the driver's delay would land in every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk_core]

# tester inputs and outputs
set_input_delay {*}$outside -max 3000 [get_ports {iss_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {iss_* rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
