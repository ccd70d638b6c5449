# OpenROAD-flow-scripts settings of aragats_sdm, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design and platform
# Every step reads the seven-layer copy of the kit that tech/setup_platform.tcl
# writes; nothing reads the installed platform.
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_m7
export DESIGN_NAME = aragats_sdm
export DESIGN_NICKNAME = aragats_sdm

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The SRAMs are timed by the project's corner views (build/sram_views, written
# by scripts/sram_corner_views), as the kit's own are typical only.
SRAM_NAMES = fakeram_256x64 fakeram7_64x256
SRAM_VIEWS = $(PROJECT_ROOT)/build/sram_views
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/slow/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/slow/$(name).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/fast/$(name).lib)

# The platform sets this list with "=", so only an override holds. Flops without
# a scan twin (DFFHQx4, the falling-edge ones) are barred, and flops stay LVT.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
export DONT_USE_CELLS

# SLVT cells, which repair on global routes may not add (global_route.tcl)
export SLVT_CELLS = *_ASAP7_75t_SL

# Synthesis
# The netlist comes from the project's own synthesis; the flow only copies it.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# The flow drops SDC_FILE after synthesis; the post-tree hook reads this one.
export BLOCK_SDC = $(SDC_FILE)

# Clock tree
# Clock wire is priced on M5 (pre_cts.tcl). The tree builder picks each
# buffer from BUFx4 to BUFx12 and roots the tree on BUFx12. A tree of BUFx12
# alone drew 4.6 mW in its buffers at full load, and the mix cut the clock's
# power by a tenth with less skew. Repair waits for the post-tree hook, which
# sources the SDC again so that the port budgets follow the tree.
export CTS_ARGS = -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
	-root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold repair mends only the ends under this margin (tools/hold_repair.tcl).
# With 5 ps and padding above it, 3,434 hold buffers went in, 1,761 of them on
# paths that met the margin without any; without padding, 8 ps leaves sign-off
# a few ps at FF.
export HOLD_SLACK_MARGIN = 8

# Repair aims 10 ps past setup. The lanes' minimum searches are the tightest
# paths, and extraction moves them by several ps either way from the
# estimates that repair works on.
export SETUP_SLACK_MARGIN = 10

# Floorplan, placement and routing
include $(FLOW_DIR)/layout.mk
