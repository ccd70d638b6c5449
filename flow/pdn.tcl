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

# Meshes
# The chip grid meets one strap per net every 12 um from the box origin, VDD
# centred at 12k + 3 um and VSS at 12k + 9 um, and only at the outline. Fed
# from the edges alone, that mesh dropped 11% of VDD at the weight store, so
# each net gets more straps of its own inside each 12 um step: two on M6,
# which the lanes' buses crowd, and six on M7, which has the spare tracks.
# All run edge to edge like the chip grid's and are the block's supply pins. 0.544 um is the widest width of the
# M6 and M7 table. pdngen counts the offset to a strap's centre from the
# core's corner.
set mesh_pitch 12.0
set strap_width 0.544
set m6_centres {VDD {3.0 4.5} VSS {7.5 9.0}}
set m7_centres {VDD {0.0 1.0 2.0 3.0 4.0 5.0} VSS {6.0 7.0 8.0 9.0 10.0 11.0}}
foreach {layer centres origin} [list M6 $m6_centres $core_bottom M7 $m7_centres $core_left] {
  foreach {net offsets} $centres {
    foreach centre $offsets {
      add_pdn_stripe -grid core -layer $layer -nets $net -width $strap_width -pitch $mesh_pitch \
        -offset [expr {fmod($centre - $origin + $mesh_pitch, $mesh_pitch)}] -extend_to_boundary
    }
  }
}

# The default M6-M7 via arrays put cuts 34 nm apart, and V6 needs 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: their M4 supply pins meet the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
