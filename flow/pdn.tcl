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
# The rails are 18 nm wide, so a stretch of rail between two straps of its
# net drops most where strong cells crowd it. With a pair every 5.4 um, the
# clock and repair buffers at the south mouth of the weight store's middle
# channel took 3.16% of VDD at full load (run signoff-11), and four clock
# buffers side by side on one rail of weight apply 3.01% of VSS once the
# channel straps reached the mouth (run ir-3). With a pair every 2.7 um, the
# old places and one between each two, the deepest drop was 2.52% (run ir-3).
# The macros' halo keeps the rails' vias 1.08 um from them, so a row in a
# weight store pin channel reaches only the M5 straps in the channel's middle.
# At 0.3 um a VSS strap of the middle channel reached 12 nm into the halo and
# got no vias, which left its rows 5 um of rail and the block's deepest drop.
# At 0.05 um a strap stood in the halo beside lane 2's pin edge, and global
# route overflowed along that edge.
set m5_width 0.12
set m5_pitch 2.7
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.27
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Meshes
# The chip grid meets one strap per net every 12 um from the box origin, VDD
# centred at 12k + 3 um and VSS at 12k + 9 um, and only at the outline. Fed
# from the edges alone, that mesh dropped 11% of VDD at the weight store, so
# each net gets more straps of its own inside each 12 um step: three on M6,
# which the lanes' buses crowd, and eight on M7, which has the spare tracks.
# With two and six the drop at full load was 3.6% (run power-1.2), and with
# three and seven still 3.0% to 3.1%; a fourth on M6 met IR but cost 20 ps of
# setup and overflowed global routing (run power-2). On M6 the nets alternate
# 2 um apart. On M7 they stand 0.75 um apart and alternate but where the chip
# grid's straps fall, which leaves one signal track between two straps. All
# run edge to edge like the chip grid's and are the block's supply pins.
# 0.544 um is the widest width of the M6 and M7 table. pdngen counts the
# offset to a strap's centre from the core's corner.
set mesh_pitch 12.0
set strap_width 0.544
set m6_centres {VDD {3.0 7.0 11.0} VSS {1.0 5.0 9.0}}
set m7_centres {VDD {} VSS {}}
for {set k 0} {$k < 16} {incr k} {
  set centre [format %.3f [expr {fmod(3.0 + $k * 0.75, $mesh_pitch)}]]
  dict lappend m7_centres [expr {($k < 8) == ($k % 2 == 0) ? "VDD" : "VSS"}] $centre
}
foreach {layer centres origin} [list M6 $m6_centres $core_bottom M7 $m7_centres $core_left] {
  foreach {net offsets} $centres {
    foreach centre $offsets {
      add_pdn_stripe -grid core -layer $layer -nets $net -width $strap_width -pitch $mesh_pitch \
        -offset [expr {fmod($centre - $origin + $mesh_pitch, $mesh_pitch)}] -extend_to_boundary
    }
  }
}

# Edge straps
# pdngen starts the straps at the core's lower edge, so the first VSS strap
# on M6 lies at 5 um and the first VDD strap at 3 um. A fed strap end carries
# some 4 mA at full load, alone until it meets a strap of its net on the other
# layer, and with the south edge's VSS feeds 4.5 um from theirs the new mesh
# gained nothing on VSS. So both nets get an M6 strap along the south edge,
# and VDD one 0.75 um under the chip grid's last VSS strap at the north edge,
# which the pattern leaves 3.6 um from the north edge's VDD feeds. pdngen
# drops a strap that it cannot space from its neighbours, without a message,
# so these keep well clear of the pattern's straps.
set north_vss [expr {floor(($core_top - 9.0) / $mesh_pitch) * $mesh_pitch + 9.0}]
set edge_straps [list VDD [expr {$core_bottom + $strap_width / 2}] $strap_width VSS 2.25 $strap_width \
  VDD [expr {$north_vss - 0.75}] $strap_width]
foreach {net centre width} $edge_straps {
  add_pdn_stripe -grid core -layer M6 -nets $net -width $width -pitch $mesh_pitch \
    -offset [expr {$centre - $core_bottom}] -number_of_straps 1 -extend_to_boundary
}

# The default M6-M7 via arrays put cuts 34 nm apart, and V6 needs 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: their M4 supply pins meet the M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
