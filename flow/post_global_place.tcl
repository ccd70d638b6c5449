# Hook POST_GLOBAL_PLACE_TCL: scan chains, then the spare cells, which stay
# off the chains

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
