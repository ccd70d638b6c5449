# Hook PRE_FLOORPLAN_TCL: the die and core are the L polygon itself.
# Set no CORE_UTILIZATION, DIE_AREA or CORE_AREA in the configuration.

source [file join [file dirname [info script]] shape.tcl]

# The floorplan step reads these for initialize_floorplan, which makes rows
# only inside the polygon. The notch thus gets no row, and the grid, pin
# placer, placer and router keep out of it as they keep out of the outside.
set ::env(DIE_AREA) [lmap value $die_polygon {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core_polygon {format %.3f $value}]
utl::info FLW 800 [format "Outline %.3f x %.3f um, notch %.3f x %.3f um." $outline_width $outline_height $notch_width $notch_height]
