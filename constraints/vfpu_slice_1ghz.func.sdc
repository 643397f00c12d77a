# vfpu_slice at the 1 GHz speed grade (level vfpu_slice_1ghz), functional mode (ps, fF). The port
# budgets are taken again from the top's floorplan: the plan, section "Release 1.3", subsection
# "Slice port budgets at 1.000 ns", gives the arithmetic.
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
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

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written without drivers (PORT_DRIVERS=0), because the driver's delay would land in every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk_core]

# op broadcast and reset: the top's issue register, up to 180 um of repeated wire and an 8-way fan-out. The
# routed 1.2 top delivers them up to 433 ps after the slice's mean register clock (iss_src_c), so 450.
set_input_delay {*}$outside -max 450 [get_ports {iss_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {iss_* rst_n}]

# replay and full start the top's one-cycle issue loop, so their registers sit at the pins. The routed
# 1.2 top uses 684 ps behind the pin; the slice keeps the 191 ps that it had at 1.176 ns.
set_output_delay {*}$outside -max 774 [get_ports {replay full}]
set_output_delay {*}$outside -min 0 [get_ports {replay full}]

# write reports and store data: wire to the spine and a few gates before the top's registers, which
# take up to 625 ps behind the pin in the routed 1.2 top (rpt_flags), so 630.
set_output_delay {*}$outside -max 630 [get_ports {rpt_* sto_*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_* sto_*}]

# scan, where each chain leaves through a lockup latch that opens half a cycle after the edge
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
