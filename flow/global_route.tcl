# Hook PRE_GLOBAL_ROUTE_TCL

# Threshold voltages
# Repair on global routes resizes most of the design for slack and area. Left
# free, it took SLVT from 20% to 25% of the cells, over the specification's
# limit, to mend a few dozen endpoints. Here no new cell is SLVT, so the share
# can only fall from where the tree left it. Sizing that keeps each cell's
# threshold voltage (set_opt_config -keep_sizing_vt) stopped buffering with
# no buffer to use (RSZ-0022) once the scan chains kept to their clock gates.
set ::env(SKIP_VT_SWAP) 1
set_dont_use [get_lib_cells $::env(SLVT_CELLS)]

# Buffers
# Setup repair on global routes sizes cells, swaps pins and takes buffers
# out, and adds none. Left free, it added some 6,700 buffers to mend 96
# endpoints, and repair buffers became a quarter of the block's own power at
# full load.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,size,swap"

# Hold repair pads no end that meets its margin (tools/hold_repair.tcl)
source [file join [file dirname [info script]] .. tools hold_repair.tcl]

# Layer adjustment
# The M6 and M7 straps already take their tracks out of the capacity, and
# neither layer has pins. With two straps a net in each 12 um of M6, 15% kept
# back on top counted 42 M6 edges as overflowing, all of which the detailed
# router filled without a fault, so M6 keeps 5%.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.15
