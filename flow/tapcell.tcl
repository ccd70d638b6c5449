# Hook TAPCELL_TCL: well taps at the row ends and at most 25 um apart

set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)
set tap_distance 25
set macro_row_halo 1.08

# The end caps are taps too, so even the short rows in the store's pin
# channels and the write-port column get one at each end.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Every site must lie within 25 um of a tap in its row (sign-off allows 30).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    lassign [$inst getLocation] x y
    lappend taps_at($y) [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps [lsort -integer [lmap x [expr {[info exists taps_at([$box yMin])] ? $taps_at([$box yMin]) : {}}] {
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set x
  }]]
  if {$taps == {}} {
    utl::error FLW 841 "Row [$row getName] has no tap."
  }
  set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst [expr {max($worst, $reach)}]
}
if {[ord::dbu_to_microns $worst] > $tap_distance} {
  utl::error FLW 842 "A site lies [ord::dbu_to_microns $worst] um from its nearest tap."
}
utl::info FLW 843 "Every site lies within [ord::dbu_to_microns $worst] um of a tap in its row."
