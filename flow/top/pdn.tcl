# Top supplies: rails in the top's rows, M5 straps over them, an M8 and M9 mesh over all
# that lands on the slices' M5 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]
# M9: a VSS strap centred under each VDD bump, so the VDD straps stand half a pitch either side
# of it, and the VSS bumps, a half bump pitch away, sit the same way over their own straps.
# The offset places the centre of the first strap, a VDD strap half a pitch west of the first
# column of bumps.
set bump_step [expr {$bump_pitch / 2.0}]
set bump_x0 [expr {($die_width - int(($die_width - $bump_pad) / $bump_step) * $bump_step) / 2.0}]
set m9_offset [expr {fmod($bump_x0 - $bump_strap_pitch / 2 - $core_margin + $bump_strap_pitch, $bump_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $bump_strap_pitch -starts_with POWER \
  -spacing [expr {$bump_strap_pitch / 2 - $mesh_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
# The kit's deck wants wider cut pitches above M6 than pdngen's default arrays. The stacks
# from M5 to M8 are held to a few rows, because their M6 pads may be at most 640 nm tall.
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $mesh_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M5 strap pins join the mesh straight from M8
define_pdn_grid -name slices -macro -cells $slice_master -halo $block_halo
add_pdn_connect -grid slices -layers [list $strap_layer M8] -cut_pitch {0.078 0.078} -max_rows $mesh_stack_rows

pdngen
