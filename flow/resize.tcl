# Hook PRE_RESIZE_TCL

# Regions
# The lane and weight-apply regions shape the global placement alone. Left
# in place, they keep every cell outside their groups, clock tree and repair
# buffers too, out of their areas: the clock buffers of lane 3 were
# legalized 60 to 80 um away from its registers.
foreach region [[ord::get_db_block] getRegions] {
  utl::info FLW 881 "Region [$region getName] released after global placement."
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] port_buffers.tcl]
