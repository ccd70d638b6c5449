# Commands of the four tools the build relies on, with pinned threads.
# The top Makefile and the flow reach the tools only through these names.

THREADS ?= 4
SIGNOFF_DIR ?= /opt/signoff

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,PARAMETERS)
synthesize = mkdir -p $(4) && \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(SRAM_VIEWS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_PARAMETERS='$(5)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }

# Simulation models of the cells of a netlist
# $(call cell_models,OUT_FILE)
cell_models = $(SYNTH) models $(foreach lib,$(SYNTH_MODEL_LIBS),--lib $(lib)) -o $(1)
SYNTH_MODEL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Place and route
# The flow's OpenROAD steps run on the router's executable, which takes
# OpenROAD's command line and Tcl.
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Sources without a timescale get the one that sign-off's runs of the bench use.
SIM_TIMESCALE ?= 1ns/1ps

# $(call simulate,SOURCE_WORDS,TOP,SEED,PLUSARGS,LOG)
simulate = $(SIM) sim --threads 1 --build-threads $(THREADS) --timescale $(SIM_TIMESCALE) \
	$(1) --top $(2) --seed $(3) $(4) > $(5) 2>&1

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_LIBS = $(SYNTH_MODEL_LIBS) $(SRAM_VIEWS_DIR)/typical/fakeram_256x64.lib $(SRAM_VIEWS_DIR)/typical/fakeram7_64x256.lib

# A proof that runs out of this budget ends with no answer, which fails it.
EQUIV_BUDGET_S ?= 600

# Keys of every job are in tools/equiv_job.yaml; the macros feed only the
# designs, the held inputs and the budget.
# An empty STAGES_DIR proves a netlist against a reference that is a netlist too.
# $(call prove_equivalence,NAME,WORK_DIR,REFERENCE,NETLIST,STAGES_DIR[,HELD_INPUTS[,EXPECTED]])
prove_equivalence = tclsh tools/equiv_run.tcl -checker $(EQUIV) -name '$(1)' -work $(2) \
	-reference $(3) -netlist $(4) -stages '$(strip $(5))' -top $(TOP) -libraries '$(EQUIV_LIBS)' \
	-threads $(THREADS) -budget $(EQUIV_BUDGET_S) -hold '$(6)' $(if $(7),-expect $(7))

# Reference of the RTL for a netlist that lacks some of its output ports
# $(call equivalence_reference,OUT_FILE,FILE_LIST,REMOVED_PORTS)
equivalence_reference = mkdir -p $(dir $(1)) && \
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	$(foreach port,$(3),--remove-port $(port)) --findings $(1).findings -o $(1) \
	$(filter %.sv %.v,$(shell cat $(2))) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }

# Netlist of a layout database, and its copy without the scan outputs
# $(call layout_netlist,DATABASE,OUT_DIR)
layout_netlist = mkdir -p $(2) && \
	EQUIV_DATABASE=$(1) EQUIV_NETLIST_DIR=$(2) $(PNR_RUN) tools/equiv_netlist.tcl > $(2)/netlist.log 2>&1 \
	|| { tail -5 $(2)/netlist.log; exit 1; }

# Copy of a netlist whose gate at one output port is inverted
# $(call mutate_netlist,NETLIST,PORT,COPY)
mutate_netlist = tclsh tools/equiv_mutate.tcl $(1) $(2) $(3)

comma := ,
space := $(empty) $(empty)

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)
