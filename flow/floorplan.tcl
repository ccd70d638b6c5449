# Hook PRE_FLOORPLAN_TCL: the die and core are the L polygon itself.
# Set no CORE_UTILIZATION, DIE_AREA or CORE_AREA in the configuration.

source [file join [file dirname [info script]] shape.tcl]

# The floorplan step reads these for initialize_floorplan, which makes rows
# only inside the polygon. The notch thus gets no row, and the grid, pin
# placer, placer and router keep out of it as they keep out of the outside.
set ::env(DIE_AREA) [lmap value $die_polygon {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core_polygon {format %.3f $value}]
utl::info FLW 800 [format "Outline %.3f x %.3f um, notch %.3f x %.3f um." $outline_width $outline_height $notch_width $notch_height]

# Revision ties
# The tie repair that follows this hook would replace these cells by new ones
# at their loads. They are marked dont_touch here so that they keep their names
# and nets, and a metal change can still move a bit of ID to the other tie.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] && [string match *revision* [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  utl::error FLW 806 "Found [llength $revision_ties] revision tie cells, not 8."
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
utl::info FLW 807 "Marked [llength $revision_ties] revision tie cells dont_touch."
