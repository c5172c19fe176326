source $::env(FLOW_OUTLINE)
lassign [dict get $::outline core] core_x0 core_y0 core_x1 core_y1

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and the M8/M9 mesh
set strap_pitch [dict get $::outline strap_pitch]
set strap_width [dict get $::outline strap_width]
set strap_spacing [expr { $strap_pitch / 2.0 - $strap_width }]
# the M9 offsets put the centre of a strap of each rail under every bump; they count from the die, pdngen from the core
set m9_offset [expr { fmod([dict get $::outline strap_offset_vdd] - $core_x0 + $strap_pitch, $strap_pitch) }]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# wider cut pitches than pdngen's own keep the stacked V6 and the V8 arrays within the deck's spacing.
# four rows at most keep the stack's M6 landing under the deck's 0.64 um height for an M6 shape (rule M6.W.2);
# a full array under the 1.6 um M8 strap left 1.5 um tall M6 pads at every crossing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the macros' M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}
