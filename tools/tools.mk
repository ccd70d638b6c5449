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
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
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

# The checker refuses paths through a link and inputs in its own folder, so the
# job runs in the real build folder with each design one folder below it.
# $(call prove_equivalence,WORK_DIR,REFERENCE_DIR,NETLIST,STAGES_DIR[,FILE_OF_MORE_KEYS])
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp $(2)/reference.v $(2)/reference.v.boxes $(1)/golden/
	cp $(3) $(1)/candidate/netlist.v
	cp -r $(4) $(1)/stages
	cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['golden/reference.v', 'golden/reference.v.boxes']"; \
	  echo "  - ['candidate/netlist.v', 'golden/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  $(if $(5),cat $(realpath $(5));) \
	} > job.yaml && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	status=$$?; tail -3 equiv.log; exit $$status
endef

EQUIV_LIBS = $(SYNTH_MODEL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

comma := ,
space := $(empty) $(empty)

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)
