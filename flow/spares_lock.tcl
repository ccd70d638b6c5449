# Hook POST_DETAIL_PLACE_TCL: spares and revision ties stay where they are

set block [ord::get_db_block]

# Locked cells, and the record that the spare check compares the final
# layout with. Places are in database units, orientations as DEF names them.
set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MX90 FW MY90 FE}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || ([string match *revision* $name] && [regexp {^TIE(HI|LO)x1_} $master])} {
    lappend locked [list $name $inst]
  }
}
if {$locked eq {}} {
  utl::error FLW 901 "No spare cell or revision tie to lock."
}

set record [open [file join $::env(RESULTS_DIR) spare_cells.tsv] w]
puts $record "instance\tmaster\tx\ty\torient"
foreach item [lsort -index 0 $locked] {
  lassign $item name inst
  if {![$inst isPlaced]} {
    utl::error FLW 902 "$name is not placed."
  }
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts $record [join [list $name [[$inst getMaster] getName] $x $y [dict get $def_orient [$inst getOrient]]] "\t"]
}
close $record
utl::info FLW 903 "Locked [llength $locked] spare cells and revision ties."
