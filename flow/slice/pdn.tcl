# Slice supplies: M1 and M2 rails under the rows, M5 straps over rows and macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The straps are the slice's supply pins, where the top's grid lands
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# Macro rails on M4 join the straps that cross them
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen
