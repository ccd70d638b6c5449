# Layout hooks and settings of aragats_sdm, by stage. Included by config.mk,
# after its own settings, so these take effect.
LAYOUT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Floorplan
# The die and core are the L itself (floorplan.tcl), so set no
# CORE_UTILIZATION, DIE_AREA or CORE_AREA. Every pin is fixed by pins.tcl.
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)scan_swap.tcl
export IO_CONSTRAINTS = $(LAYOUT_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)tapcell.tcl
export POST_TAPCELL_TCL = $(LAYOUT_DIR)port_registers.tcl
export PDN_TCL = $(LAYOUT_DIR)pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global placement
# The regions in macros.tcl are sized for this density. The hook stitches the
# scan chains and then adds the spare cells (spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0

# Resize and detailed placement
export PRE_RESIZE_TCL = $(LAYOUT_DIR)resize.tcl
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export ENABLE_DPO = 1
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)spares_lock.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)global_route.tcl

# Detailed route
# Cells with slack to spare take a higher threshold voltage after routing.
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)vt_recovery.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)final_report.tcl
