# Hook PRE_GLOBAL_ROUTE_TCL

# Threshold voltages
# Repair on global routes resizes most of the design for slack and area. Left
# free, it took SLVT from 20% to 25% of the cells, over the specification's
# limit, to mend a few dozen endpoints. Here every cell keeps its threshold
# voltage and no new cell is SLVT, so the share stays where the tree left it.
set_opt_config -keep_sizing_vt 1
set ::env(SKIP_VT_SWAP) 1
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]

# Layer adjustment
# The M6 and M7 straps already take their tracks out of the capacity. With
# the platform's quarter kept back on top, about a hundred M6 edges counted
# as overflowing, all of which the detailed router filled without a fault.
set_global_routing_layer_adjustment M6-M7 0.15
