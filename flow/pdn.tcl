# Hook PDN_TCL: rails on M1 and M2, M5 straps up to M6, and M6 and M7
# meshes whose straps are the block's supply pins. Nothing goes above M7.

source [file join [file dirname [info script]] shape.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip grid meets the block only where the M6 and M7 straps end on the
# outline, so all supply current enters at those ends, and none from above.
# The straps run to the outline's edges, stop at the notch and are the pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M6 M7}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M5 straps that carry the rails up to M6
set m5_width 0.12
set m5_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Meshes, one strap per net every 12 um from the box origin, VDD centred at
# 12k + 3 um and VSS at 12k + 9 um. The widths are the IR analysis's to set,
# from the M6 and M7 width table (0.544 um is its widest). pdngen counts the
# offset to a strap's centre from the core's corner.
set mesh_pitch 12.0
set vdd_centre 3.0
set vss_centre 9.0
set m6_width 0.544
set m7_width 0.544
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $mesh_pitch \
  -offset [expr {fmod($vdd_centre - $core_bottom + $mesh_pitch, $mesh_pitch)}] \
  -spacing [expr {$vss_centre - $vdd_centre - $m6_width}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $mesh_pitch \
  -offset [expr {fmod($vdd_centre - $core_left + $mesh_pitch, $mesh_pitch)}] \
  -spacing [expr {$vss_centre - $vdd_centre - $m7_width}] -extend_to_boundary

# The default M6-M7 via arrays put cuts 34 nm apart, and V6 needs 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: their M4 supply pins meet the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
