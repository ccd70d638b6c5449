# Build of aragats_sdm
#
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp file is named after a hash of those inputs (and of the stages before it),
# so a fresh checkout of unchanged sources finds every stamp in place.

TOP := aragats_sdm
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/$(BUILD)/platform/asap7_m7

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk tools/checks.mk

# $(call hash,FILES,WORDS): the first 16 digits of a SHA-256 over the files'
# names and content and over the words
hash = $(shell { sha256sum /dev/null $(sort $(1)) && printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16)

RTL_FILES := $(filter %.sv %.v,$(shell cat rtl/files.f))

.PHONY: all platform synth floorplan place cts route final vectors model-test sim lanes2 power-groups \
	equiv equiv-layout equiv-mutant early check ci signoff clean check-route check-floorplan check-ports \
	check-vt check-final check-spares check-spares-damage check-layers sram-views sram-views-damage ir-outer pictures hold-report check-views-netlist check-reset-x check-damage check-scan check-scan-damage views \
	views-only power-breakdown power-breakdown-damage power-breakdown-renamed reload-test reload-test-damage \
	reload-check

all: place

# Platform
PLATFORM_HASH := $(call hash,tech/setup_platform.tcl tech/check_platform.tcl \
	$(PLATFORM_SOURCE)/config.mk $(PLATFORM_SOURCE)/lef/asap7_tech_1x_201209.lef,$(PNR_VERSION))
PLATFORM_STAMP := $(BUILD)/platform/stamp-$(PLATFORM_HASH)

platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP):
	rm -f $(BUILD)/platform/stamp-*
	tclsh tech/setup_platform.tcl $(PLATFORM_SOURCE) $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(BUILD)/platform/check \
	  $(PNR_RUN) tech/check_platform.tcl > $(BUILD)/platform/check.log 2>&1 \
	  || { grep -h '^FAIL' $(BUILD)/platform/check.log; tail -3 $(BUILD)/platform/check.log; exit 1; }
	tail -1 $(BUILD)/platform/check.log
	touch $@

# SRAM views
# The kit's SRAM views are typical only. scripts/sram_corner_views writes a
# slow, a typical and a fast view of each, scaled by ratios that it takes from
# the kit's own LVT flip-flops on every run (doc/plan.rst, Memories), and
# leaves out their power tables. Every step that times the SRAMs reads these.
SRAM_NAMES := fakeram_256x64 fakeram7_64x256
SRAM_VIEWS_DIR := $(BUILD)/sram_views
SRAM_VIEWS_HASH := $(call hash,scripts/sram_corner_views,$(PLATFORM_HASH))
SRAM_VIEWS_STAMP := $(SRAM_VIEWS_DIR)/stamp-$(SRAM_VIEWS_HASH)
sram_views = scripts/sram_corner_views --flops $(1) --out $(2) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

sram-views: $(SRAM_VIEWS_STAMP)

$(SRAM_VIEWS_STAMP): | $(PLATFORM_STAMP)
	rm -rf $(SRAM_VIEWS_DIR) && mkdir -p $(SRAM_VIEWS_DIR)
	$(call sram_views,$(PLATFORM_DIR)/lib/NLDM,$(SRAM_VIEWS_DIR)) > $(SRAM_VIEWS_DIR)/figures.txt \
	  || { cat $(SRAM_VIEWS_DIR)/figures.txt; exit 1; }
	cat $(SRAM_VIEWS_DIR)/figures.txt
	touch $@

# The same from a copy of the flip-flops' views whose SS view has lost its
# DFFHQNx1, where the script must fail and write nothing
SRAM_VIEWS_DAMAGE_DIR := $(BUILD)/sram_views_damage

sram-views-damage: | $(PLATFORM_STAMP)
	rm -rf $(SRAM_VIEWS_DAMAGE_DIR) && mkdir -p $(SRAM_VIEWS_DAMAGE_DIR)/flops
	cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_{TT,FF}_nldm_*.lib $(SRAM_VIEWS_DAMAGE_DIR)/flops/
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib; do \
	  sed 's/cell (DFFHQNx1_ASAP7_75t_L)/cell (DFFHQNx9_ASAP7_75t_L)/' $$lib > $(SRAM_VIEWS_DAMAGE_DIR)/flops/$$(basename $$lib); \
	done
	! cmp -s $(SRAM_VIEWS_DAMAGE_DIR)/flops/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib
	if $(call sram_views,$(SRAM_VIEWS_DAMAGE_DIR)/flops,$(SRAM_VIEWS_DAMAGE_DIR)/views) > $(SRAM_VIEWS_DAMAGE_DIR)/run.log 2>&1; then \
	  echo "fail  sram_corner_views took an SS view without DFFHQNx1"; exit 1; fi
	grep 'FAIL  sram_corner_views .*DFFHQNx1_ASAP7_75t_L found 0 times' $(SRAM_VIEWS_DAMAGE_DIR)/run.log
	! test -e $(SRAM_VIEWS_DAMAGE_DIR)/views
	@echo "pass  sram_corner_views fails on an SS view without DFFHQNx1"

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_HASH := $(call hash,rtl/files.f $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc,\
	$(SRAM_VIEWS_HASH) $(SYNTH_VERSION) $(THREADS))
SYNTH_STAMP := $(SYNTH_DIR)/stamp-$(SYNTH_HASH)

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP): | $(SRAM_VIEWS_STAMP)
	rm -rf $(SYNTH_DIR)
	$(call synthesize,$(TOP),rtl/files.f,constraints/func.sdc,$(SYNTH_DIR),)
	cat $(SYNTH_DIR)/units.txt
	touch $@

# Layout
# The flow's own make works by dates, so each stage here clears what the flow
# made from it onwards and runs the flow with the earlier results marked old
# (-o), which keeps the flow from redoing them.
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) $(ORFS_TOOLS)
keep_old = $(foreach file,$(1),-o $(RESULTS)/$(file))

# The hand-off views' scripts (flow/views) and the ECO stage (flow/eco) are no
# input of the layout.
FLOW_INPUTS := $(filter-out flow/views flow/eco,$(wildcard flow/*)) constraints/func.sdc tools/hold_repair.tcl
LAYOUT_HASH := $(call hash,$(FLOW_INPUTS),$(SYNTH_HASH) $(PNR_VERSION) $(THREADS))

SYNTH_RESULTS := 1_2_yosys.v 1_2_yosys.sdc
FLOORPLAN_RESULTS := $(SYNTH_RESULTS) 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc
PLACE_RESULTS := $(FLOORPLAN_RESULTS) 3_place.odb 3_place.sdc
CTS_RESULTS := $(PLACE_RESULTS) 4_cts.odb 4_cts.sdc
ROUTE_RESULTS := $(CTS_RESULTS) 5_route.odb 5_route.sdc

FLOORPLAN_STAMP := $(FLOW_WORK)/stamp-floorplan-$(LAYOUT_HASH)
PLACE_STAMP := $(FLOW_WORK)/stamp-place-$(LAYOUT_HASH)
CTS_STAMP := $(FLOW_WORK)/stamp-cts-$(LAYOUT_HASH)
ROUTE_STAMP := $(FLOW_WORK)/stamp-route-$(LAYOUT_HASH)
FINAL_STAMP := $(FLOW_WORK)/stamp-final-$(LAYOUT_HASH)

floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) $(call keep_old,$(SYNTH_RESULTS)) floorplan
	$(ORFS) 2_floorplan.odb.def
	touch $@

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(RESULTS)/[3-6]_* $(FLOW_WORK)/stamp-{place,cts,route,final}-*
	$(ORFS) $(call keep_old,$(FLOORPLAN_RESULTS)) place
	$(ORFS) 3_place.odb.def
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(RESULTS)/[4-6]_* $(FLOW_WORK)/stamp-{cts,route,final}-*
	$(ORFS) $(call keep_old,$(PLACE_RESULTS)) cts
	$(ORFS) 4_cts.odb.def
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(RESULTS)/[5-6]_* $(FLOW_WORK)/stamp-{route,final}-*
	$(ORFS) $(call keep_old,$(CTS_RESULTS)) route
	$(ORFS) 5_route.odb.def
	touch $@

$(FINAL_STAMP): | $(ROUTE_STAMP)
	rm -f $(RESULTS)/6_* $(FLOW_WORK)/stamp-final-*
	$(ORFS) $(call keep_old,$(ROUTE_RESULTS)) finish
	touch $@

# Hand-off views
# The abstract, netlist and each corner's parasitics and timing model come from
# sessions of their own on the final database (or an ECO layout's, see
# eco-views). The timing models are written with the functional SDC less its
# driving cells.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DATABASE ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_CORNERS := slow fast
# Pin and strap shapes of the abstract handed over with release 2.0, whose
# signal pins, outline and chip grid's straps are release 1.0's, and which
# releases 2.1 and 2.2 kept shape for shape. A difference fails unless
# VIEWS_PINS_OPTIONS lets it pass. This layout restores the notch to the
# weight-compute engine's whole corner, so its west edge, the pins on the
# notch's edges and the straps that end there move on purpose: make views
# writes the changes down and passes, and the release's table goes to the
# integration notes. The damaged copies are compared with the pin table of the
# abstract just built, where one change alone must fail.
RELEASED_PINS := doc/integration/abstract_pins_2.0.txt
VIEWS_PINS_OPTIONS ?=
# Arcs and pin capacitances of release 2.2's timing models, one summary a
# corner. A difference fails unless VIEWS_ARCS_OPTIONS lets it pass. The base
# is a new layout whose arcs change on purpose, so make views writes the
# changes down and passes; the release's table goes to the integration notes.
RELEASED_ARCS := doc/integration/timing_arcs_2.2
VIEWS_ARCS_OPTIONS ?=
# The slow model's clk minimum period keeps the specification's 10 ps setup
# guard below the 740.7 ps period.
VIEWS_MAX_PERIOD := 730.7
# $(call views_period,ARC_SUMMARY,LIMIT)
views_period = awk -v limit=$(2) '$$2 == "clk" && $$3 == "clk" && $$4 == "minimum_period" { \
	  found = 1; split($$7, value, "="); print "clk minimum period " value[2] " ps, at most " limit; \
	  if (value[2] + 0 > limit + 0) failed = 1 } END { exit (!found || failed) }' $(1)
# $(call views_run,SCRIPT,LOG,SETTINGS)
views_run = $(3) VIEWS_DATABASE=$(VIEWS_DATABASE) $(PNR_RUN) flow/views/$(1) > $(VIEWS_WORK)/$(2) 2>&1 \
	|| { tail -5 $(VIEWS_WORK)/$(2); exit 1; }

views: final
	$(MAKE) --no-print-directory views-only VIEWS_ARCS_OPTIONS=--allow-difference VIEWS_PINS_OPTIONS=--allow-difference

# The views of VIEWS_DATABASE and VIEWS_GDS, with no stage run before
views-only:
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	$(call views_run,abstract.tcl,abstract.log,VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef)
	grep -h 'FLW-0905' $(VIEWS_WORK)/abstract.log
	$(call views_run,netlist.tcl,netlist.log,VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v)
	grep -h 'FLW-0911' $(VIEWS_WORK)/netlist.log
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS_WORK)/func_timing_model.sdc
	rules=$$($(ORFS) print-RCX_RULES | cut -d: -f2- | xargs); \
	for corner in $(VIEWS_CORNERS); do \
	  libraries=$$($(ORFS) print-$${corner^^}_LIB_FILES | cut -d: -f2- | xargs); \
	  [ -n "$$libraries" ] || { echo "no Liberty files for the $$corner corner"; exit 1; }; \
	  $(call views_run,timing.tcl,timing_$$corner.log,VIEWS_CORNER=$$corner VIEWS_LIBERTY="$$libraries" \
	    VIEWS_RC_RULES="$$rules" VIEWS_SDC=$(VIEWS_WORK)/func_timing_model.sdc \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef VIEWS_TIMING_MODEL=$(VIEWS_DIR)/$(TOP)_$$corner.lib); \
	  grep -h 'FLW-092[135]\|^worst slack' $(VIEWS_WORK)/timing_$$corner.log; \
	  $(call views_run,compare.tcl,compare_$$corner.log,VIEWS_CORNER=$$corner VIEWS_LIBERTY="$$libraries" \
	    VIEWS_SDC=$(VIEWS_WORK)/func_timing_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef); \
	  grep -h 'FLW-093[12]' $(VIEWS_WORK)/compare_$$corner.log; \
	done
	scripts/compare_views $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib \
	  $(VIEWS_WORK)/compare_$(corner).log) --output $(VIEWS_DIR)/model_vs_flat.rst
	cp $(SCAN_CHAINS) $(VIEWS_DIR)/scan_chains.tsv
	scripts/integration_tables --views $(VIEWS_DIR) --chains $(VIEWS_DIR)/scan_chains.tsv \
	  --output $(VIEWS_DIR)/integration
	cp $(VIEWS_DIR)/model_vs_flat.rst $(VIEWS_DIR)/integration/
	for corner in $(VIEWS_CORNERS); do \
	  scripts/liberty_arcs summary $(VIEWS_DIR)/$(TOP)_$$corner.lib --output $(VIEWS_DIR)/timing_arcs_$$corner.txt \
	    --source "the $$corner timing model of $(VIEWS_DATABASE:$(CURDIR)/%=%)" || exit 1; \
	  scripts/liberty_arcs damage $(VIEWS_DIR)/$(TOP)_$$corner.lib --output $(VIEWS_WORK)/arcs_damaged_$$corner.lib || exit 1; \
	done
	$(call views_period,$(VIEWS_DIR)/timing_arcs_slow.txt,$(VIEWS_MAX_PERIOD))
	sed 's/minimum_period - - rise_constraint=[0-9.]*/minimum_period - - rise_constraint=740.70/' \
	  $(VIEWS_DIR)/timing_arcs_slow.txt > $(VIEWS_WORK)/period_damaged.txt
	! $(call views_period,$(VIEWS_WORK)/period_damaged.txt,$(VIEWS_MAX_PERIOD))
	scripts/liberty_arcs compare $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(TOP)_$(corner).lib \
	  $(RELEASED_ARCS)_$(corner).txt) --title "Timing arcs against release 2.2" \
	  --output $(VIEWS_DIR)/integration/arcs_vs_2.2.rst $(VIEWS_ARCS_OPTIONS)
	scripts/liberty_arcs compare $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_WORK)/arcs_damaged_$(corner).lib \
	  $(VIEWS_DIR)/timing_arcs_$(corner).txt) --output $(VIEWS_WORK)/arcs_damaged.rst --expect-fail removed --expect-fail changed
	scripts/check_abstract --lef $(VIEWS_DIR)/$(TOP).lef --netlist $(VIEWS_DIR)/$(TOP).v --outline flow/outline.tcl
	scripts/check_abstract --lef $(VIEWS_DIR)/$(TOP).lef --damage $(VIEWS_WORK)/bounding_box.lef
	scripts/check_abstract --lef $(VIEWS_WORK)/bounding_box.lef --netlist $(VIEWS_DIR)/$(TOP).v \
	  --outline flow/outline.tcl --expect-fail
	scripts/check_abstract --lef $(VIEWS_DIR)/$(TOP).lef --damage-grid $(VIEWS_WORK)/grid_gap.lef
	scripts/check_abstract --lef $(VIEWS_WORK)/grid_gap.lef --netlist $(VIEWS_DIR)/$(TOP).v \
	  --outline flow/outline.tcl --expect-fail
	scripts/check_abstract --lef $(VIEWS_DIR)/$(TOP).lef --damage-strap $(VIEWS_WORK)/strap_short.lef
	scripts/check_abstract --lef $(VIEWS_WORK)/strap_short.lef --netlist $(VIEWS_DIR)/$(TOP).v \
	  --outline flow/outline.tcl --expect-fail
	scripts/compare_abstract_pins --lef $(VIEWS_DIR)/$(TOP).lef --reference $(RELEASED_PINS) \
	  --differences $(VIEWS_DIR)/integration/abstract_vs_2.2.rst \
	  --title "Abstract against release 2.2, whose pins and chip grid's straps are those of release 2.0" $(VIEWS_PINS_OPTIONS)
	scripts/compare_abstract_pins --lef $(VIEWS_DIR)/$(TOP).lef --write $(VIEWS_DIR)/abstract_pins.txt \
	  --source "the LEF abstract of $(VIEWS_DATABASE:$(CURDIR)/%=%) (make views)"
	scripts/compare_abstract_pins --lef $(VIEWS_DIR)/$(TOP).lef --damage $(VIEWS_WORK)/pin_moved.lef
	scripts/compare_abstract_pins --lef $(VIEWS_WORK)/pin_moved.lef --reference $(VIEWS_DIR)/abstract_pins.txt \
	  --differences $(VIEWS_WORK)/pin_moved.rst --expect-fail
	scripts/compare_abstract_pins --lef $(VIEWS_DIR)/$(TOP).lef --damage-grid $(VIEWS_WORK)/grid_strap.lef
	scripts/compare_abstract_pins --lef $(VIEWS_WORK)/grid_strap.lef --reference $(VIEWS_DIR)/abstract_pins.txt \
	  --differences $(VIEWS_WORK)/grid_strap.rst --expect-fail
	$(call views_run,read_back.tcl,read_back.log,VIEWS_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_TIMING_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)")
	grep -h 'FLW-094[24]' $(VIEWS_WORK)/read_back.log
	! grep -h '^\[\(WARNING\|ERROR\)' $(VIEWS_WORK)/read_back.log
	cmp $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP).gds
	scripts/check_layers $(VIEWS_DIR)/$(TOP).gds
	ls -l $(VIEWS_DIR)

# Pictures of the final layout for the documents
PICTURES_DIR := $(BUILD)/pictures

pictures: final
	rm -rf $(PICTURES_DIR) && mkdir -p $(PICTURES_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_DEF) OUT_DIR=$(PICTURES_DIR) scripts/layout_pictures

# Pictures of an ECO layout, with the spares that it took and the nets that it
# touched
eco-pictures:
	rm -rf $(ECO_DIR)/pictures && mkdir -p $(ECO_DIR)/pictures
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_RESULTS)/6_final.def OUT_DIR=$(ECO_DIR)/pictures \
	  ECO_SPARES=$(ECO_DIR)/spares.tsv ECO_TOUCHED=$(ECO_DIR)/touched_nets.txt scripts/layout_pictures

# Model and vectors
vectors:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/test_model.py
	python3 model/aragats_model.py check tests/cases/*/

# Simulation of the testbench, one run for each of its plusargs, as sign-off runs it
# SIM_DESIGN and SIM_FILES name another design's description and sources, such
# as an ECO's patched copy.
SIM_DESIGN ?= design.json
SIM_FILES ?= rtl/files.f
BENCH = python3 -c 'import json; bench = json.load(open("$(SIM_DESIGN)"))["bench"]; print($(1))'
BENCH_TOP = $(shell $(call BENCH,bench["top"]))
BENCH_FILES = $(shell $(call BENCH," ".join(bench["files"])))
BENCH_RUNS = $(shell $(call BENCH," ".join(run.replace(" ", "$(comma)") for run in bench["plusargs"])))
BENCH_PERIOD = +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_DIR ?= $(BUILD)/sim
SIM_MODELS := -f tb/models/models.f tb/models/ICGx1_ASAP7_75t_L.sv
# A netlist takes its tie cells from the synthesis tool's cell models, so only
# runs on RTL add these.
RTL_SIM_MODELS := $(SIM_MODELS) tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv

sim:
	mkdir -p $(SIM_DIR)
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  plusargs="$$(echo $$run | tr ',' ' ') $(BENCH_PERIOD)"; \
	  if $(call simulate,-f $(SIM_FILES) $(RTL_SIM_MODELS) $(BENCH_FILES),$(BENCH_TOP),1,$$plusargs,$$log) \
	     && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run ($$log)"; failed=1; \
	  fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# Two lanes
# The sign-off bench never overrides a parameter, so this run synthesizes the
# block with LANES = 2 and simulates the bench's workload on that netlist, whose
# top has the same ports and no parameter left.
LANES2_DIR := $(BUILD)/lanes2
LANES2_HASH := $(call hash,rtl/files.f $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc,\
	$(SRAM_VIEWS_HASH) $(SYNTH_VERSION) $(THREADS) LANES=2)
LANES2_STAMP := $(LANES2_DIR)/stamp-$(LANES2_HASH)
LANES2_RUN = +test=workload $(BENCH_PERIOD)

$(LANES2_STAMP): | $(SRAM_VIEWS_STAMP)
	rm -rf $(LANES2_DIR)
	$(call synthesize,$(TOP),rtl/files.f,constraints/func.sdc,$(LANES2_DIR)/synth,LANES=2)
	$(call cell_models,$(LANES2_DIR)/cells.v) > $(LANES2_DIR)/models.log 2>&1
	touch $@

lanes2: $(LANES2_STAMP)
	grep -h 'FLOW-040' $(LANES2_DIR)/synth/synth.log
	$(call simulate,$(LANES2_DIR)/synth/$(TOP).v $(LANES2_DIR)/cells.v $(SIM_MODELS) $(BENCH_FILES) -nospecify,$(BENCH_TOP),1,$(LANES2_RUN),$(LANES2_DIR)/workload.log) \
	  && [ "$$(tail -1 $(LANES2_DIR)/workload.log)" = "BENCH PASS" ] \
	  || { tail -20 $(LANES2_DIR)/workload.log; exit 1; }
	grep -h '^FIGURE' $(LANES2_DIR)/workload.log

# Held prior terms
# Directed runs of the lanes' held prior terms on the RTL at both sizes
# (tests/reload/README.rst), then damaged copies of the RTL, each of which must
# fail the runs named beside it by an LLR mismatch at both sizes. A run that
# ends with neither verdict fails the target.
RELOAD_DIR := $(BUILD)/reload
RELOAD_BENCH := tb/aragats_sdm_tb_pkg.sv tests/reload/aragats_sdm_reload_tb.sv tests/reload/aragats_sdm_reload_tb_lanes2.sv
RELOAD_TOPS := aragats_sdm_reload_tb aragats_sdm_reload_tb_lanes2
RELOAD_TESTS := prior_write prior_write_rst prior_write_presetn fields prior_read shift groups rst_fields
RELOAD_SEED ?= 1
RELOAD_DAMAGES := no_write_drop no_reset_drop shift_stuck address_late
RELOAD_CATCH_no_write_drop := prior_write prior_write_presetn
RELOAD_CATCH_no_reset_drop := rst_fields
RELOAD_CATCH_shift_stuck := shift
RELOAD_CATCH_address_late := fields

# $(call reload_run,FILE_LIST,TOP,TEST,LOG)
reload_run = $(call simulate,-f $(1) $(RTL_SIM_MODELS) $(RELOAD_BENCH),$(2),1,+test=$(3) +seed=$(RELOAD_SEED) $(BENCH_PERIOD),$(4))

reload-test:
	rm -rf $(RELOAD_DIR)/rtl && mkdir -p $(RELOAD_DIR)/rtl
	failed=0; SECONDS=0; \
	for top in $(RELOAD_TOPS); do \
	  for test in $(RELOAD_TESTS); do \
	    log=$(RELOAD_DIR)/rtl/$$top-$$test.log; \
	    if $(call reload_run,rtl/files.f,$$top,$$test,$$log) && grep -qx "RELOAD PASS $$test" $$log; then \
	      echo "pass  $$top $$test"; \
	    else \
	      echo "FAIL  $$top $$test ($$log)"; grep -m 3 '^RELOAD ERROR' $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	echo "reload-test: $(words $(RELOAD_TOPS)) sizes, $(words $(RELOAD_TESTS)) runs each, $$SECONDS s"; \
	exit $$failed

reload-test-damage:
	rm -rf $(RELOAD_DIR)/damage && mkdir -p $(RELOAD_DIR)/damage
	failed=0; SECONDS=0; \
	for entry in $(foreach damage,$(RELOAD_DAMAGES),$(damage):$(subst $(space),$(comma),$(RELOAD_CATCH_$(damage)))); do \
	  damage=$${entry%%:*}; catch=",$${entry#*:},"; dir=$(RELOAD_DIR)/damage/$$damage; \
	  mkdir -p $$dir/logs && cp -r rtl $$dir/ || exit 1; \
	  patch -d $$dir -p1 --no-backup-if-mismatch < tests/reload/damage/$$damage.patch > $$dir/patch.log \
	    || { cat $$dir/patch.log; exit 1; }; \
	  ! diff -rq rtl $$dir/rtl > /dev/null || { echo "FAIL  $$damage: the patch changed nothing"; exit 1; }; \
	  sed "s|^|$$dir/|" rtl/files.f > $$dir/files.f; \
	  for top in $(RELOAD_TOPS); do \
	    for test in $(RELOAD_TESTS); do \
	      log=$$dir/logs/$$top-$$test.log; \
	      $(call reload_run,$$dir/files.f,$$top,$$test,$$log); status=$$?; \
	      if [ $$status = 0 ] && grep -qx "RELOAD PASS $$test" $$log; then \
	        verdict=passed; \
	      elif [ $$status != 0 ] && grep -q "^RELOAD FAIL $$test" $$log && grep -q 'LLR mismatch' $$log; then \
	        verdict=caught; \
	      else \
	        echo "FAIL  $$damage $$top $$test: no verdict ($$log)"; failed=1; continue; \
	      fi; \
	      case "$$catch" in *,$$test,*) wanted=caught;; *) wanted=;; esac; \
	      first=$$(grep -m 1 'LLR mismatch' $$log | sed 's/^RELOAD ERROR //'); \
	      if [ $$verdict = caught ] && [ -n "$$wanted" ]; then \
	        echo "pass  $$damage $$top $$test fails, $$first"; \
	      elif [ $$verdict = caught ]; then \
	        echo "note  $$damage $$top $$test fails too, $$first"; \
	      elif [ -n "$$wanted" ]; then \
	        echo "FAIL  $$damage $$top $$test passed on the damaged copy"; failed=1; \
	      fi; \
	    done; \
	  done; \
	done; \
	echo "reload-test-damage: $(words $(RELOAD_DAMAGES)) damaged copies, $$SECONDS s"; \
	exit $$failed

reload-check: reload-test reload-test-damage

# Equivalence of the netlists with the RTL
# The synthesized netlist is proved with every input free. The layout netlist
# is proved in functional mode, with scan_en held low and the scan outputs
# (tied low in the RTL, driven by the chains in the layout) left out of both.
EQUIV_DIR := $(BUILD)/equiv

equiv: $(SYNTH_STAMP)
	$(call prove_equivalence,synthesized netlist,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/reference.v,\
	  $(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/stages)

# The newest database that the flow finished for the current sources
LAYOUT_STAGE = $(lastword 3_place $(if $(wildcard $(CTS_STAMP)),4_cts) $(if $(wildcard $(ROUTE_STAMP)),5_route) \
	$(if $(wildcard $(FINAL_STAMP)),6_final))
LAYOUT_DATABASE = $(RESULTS)/$(LAYOUT_STAGE).odb
EQUIV_LAYOUT_DIR := $(EQUIV_DIR)/layout

equiv-layout: | $(PLACE_STAMP)
	$(call layout_netlist,$(LAYOUT_DATABASE),$(EQUIV_LAYOUT_DIR)/netlist)
	$(call equivalence_reference,$(EQUIV_LAYOUT_DIR)/reference/reference.v,rtl/files.f,scan_out)
	$(call prove_equivalence,layout netlist of $(notdir $(LAYOUT_DATABASE)),$(EQUIV_LAYOUT_DIR)/proof,\
	  $(EQUIV_LAYOUT_DIR)/reference/reference.v,$(EQUIV_LAYOUT_DIR)/netlist/netlist_without_scan_out.v,\
	  $(SYNTH_DIR)/stages,scan_en=0)

# A copy of the synthesized netlist with the gate at llr_valid inverted has to
# fail the same proof with a difference found.
equiv-mutant: $(SYNTH_STAMP)
	$(call mutate_netlist,$(SYNTH_DIR)/$(TOP).v,llr_valid,$(EQUIV_DIR)/mutant/netlist.v)
	$(call prove_equivalence,synthesized netlist with one gate inverted,$(EQUIV_DIR)/mutant/proof,\
	  $(SYNTH_DIR)/reference.v,$(EQUIV_DIR)/mutant/netlist.v,$(SYNTH_DIR)/stages,,different)

# Project checks of the targets that sign-off does not measure
CHECK_DIR := $(BUILD)/checks
PLACED_DEF := $(RESULTS)/3_place.odb.def
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/aragats_sdm_xcheck_tb.sv
XCHECK_TOP := aragats_sdm_xcheck_tb
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_CHAINS := $(RESULTS)/scan_chains.tsv
SCAN_TOP := aragats_sdm_scan_tb

check-route: route
	scripts/check_route --platform $(PLATFORM_DIR) --logs $(FLOW_WORK)/logs/asap7/$(TOP)/base \
	  --def $(RESULTS)/5_route.odb.def --pending signoff/pending

check-floorplan: place
	scripts/check_floorplan --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/$(TOP).v --layout $(PLACED_DEF)

check-ports: place
	scripts/check_port_registers --platform $(PLATFORM_DIR) $(PLACED_DEF)

check-vt: place
	scripts/check_vt_mix $(SYNTH_DIR)/$(TOP).v
	scripts/check_vt_mix $(PLACED_DEF)

# The final layout against the same floorplan, Vt and port-register targets
FINAL_DEF := $(RESULTS)/6_final.def

check-final: final check-spares check-spares-damage
	scripts/check_floorplan --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/$(TOP).v --layout $(FINAL_DEF)
	scripts/check_vt_mix $(FINAL_DEF)
	scripts/check_port_registers --platform $(PLATFORM_DIR) $(FINAL_DEF)

# Spare cells of the final layout against the record of detailed placement
SPARES_RECORD := $(RESULTS)/spare_cells.tsv

check-spares: final
	scripts/check_spares $(FINAL_DEF) --platform $(PLATFORM_DIR) --record $(SPARES_RECORD)

check-layers: final
	scripts/check_layers $(RESULTS)/6_final.def
	scripts/check_layers $(RESULTS)/6_final.gds

# XCHECK_NETLIST and SIM_FILES name another netlist and RTL, such as an ECO's.
XCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

check-reset-x: synth
	mkdir -p $(XCHECK_DIR)
	$(call simulate,-f $(SIM_FILES) $(RTL_SIM_MODELS) $(XCHECK_BENCH),$(XCHECK_TOP),1,$(BENCH_PERIOD),$(XCHECK_DIR)/rtl.log); \
	  scripts/check_reset_x judge $(XCHECK_DIR)/rtl.log --status $$? --run rtl
	$(call cell_models,$(XCHECK_DIR)/cells.v) > $(XCHECK_DIR)/models.log 2>&1
	$(call simulate_gates,$(XCHECK_NETLIST) $(XCHECK_DIR)/cells.v $(SIM_MODELS) $(XCHECK_BENCH),$(XCHECK_TOP),1,$(BENCH_PERIOD),$(XCHECK_DIR)/netlist.log); \
	  scripts/check_reset_x judge $(XCHECK_DIR)/netlist.log --status $$? --run netlist

check-scan: | $(PLACE_STAMP)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call layout_netlist,$(LAYOUT_DATABASE),$(SCAN_DIR)/netlist)
	$(call cell_models,$(SCAN_DIR)/cells.v) > $(SCAN_DIR)/models.log 2>&1
	scripts/scan_shift bench --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/netlist/netlist.v --out $(SCAN_DIR)/scan_tb.sv
	$(call simulate_gates,$(SCAN_DIR)/netlist/netlist.v $(SCAN_DIR)/cells.v $(SIM_MODELS) $(SCAN_DIR)/scan_tb.sv,$(SCAN_TOP),1,,$(SCAN_DIR)/layout.log); \
	  scripts/scan_shift judge $(SCAN_DIR)/layout.log --chains $(SCAN_CHAINS) --status $$? --run $(LAYOUT_STAGE)

# Hold buffers of the final layout by the path each one fixes, at FF in
# functional mode; the tree stage's DEF tells its buffers from those of
# global route
HOLD_DIR := $(CHECK_DIR)/hold

hold-report: final
	rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	libraries=$$($(ORFS) print-FAST_LIB_FILES | cut -d: -f2- | xargs); \
	HOLD_CORNER=fast HOLD_LIBERTY="$$libraries" HOLD_DATABASE=$(RESULTS)/6_final.odb \
	  HOLD_SPEF=$(RESULTS)/6_final.spef HOLD_SDC=constraints/func.sdc HOLD_PATHS=$(CURDIR)/$(HOLD_DIR)/paths.tsv \
	  $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/paths.log 2>&1 || { tail -5 $(HOLD_DIR)/paths.log; exit 1; }
	scripts/hold_buffers --paths $(HOLD_DIR)/paths.tsv --config $(SIGNOFF_CONFIG) \
	  --tree-def $(RESULTS)/4_cts.odb.def --out $(HOLD_DIR)/classes.tsv

# Each check once on a damaged copy of a real input, where it must fail
DAMAGE_DIR := $(CHECK_DIR)/damage

check-damage: place
	rm -rf $(DAMAGE_DIR) && mkdir -p $(DAMAGE_DIR)
	scripts/check_reset_x damage --out $(DAMAGE_DIR)/rtl
	$(call simulate,-f $(DAMAGE_DIR)/rtl/files.f $(RTL_SIM_MODELS) $(XCHECK_BENCH),$(XCHECK_TOP),1,$(BENCH_PERIOD),$(DAMAGE_DIR)/xcheck.log); \
	  scripts/check_reset_x judge $(DAMAGE_DIR)/xcheck.log --status $$? --run damaged --expect-unknown llr_valid
	scripts/check_vt_mix $(SYNTH_DIR)/$(TOP).v --damage $(DAMAGE_DIR)/vt.v
	scripts/check_vt_mix $(DAMAGE_DIR)/vt.v --expect-fail slvt_share --expect-fail lvt_clocking
	scripts/check_port_registers --platform $(PLATFORM_DIR) $(PLACED_DEF) --damage wgt_ready $(DAMAGE_DIR)/ports.def
	scripts/check_port_registers --platform $(PLATFORM_DIR) $(DAMAGE_DIR)/ports.def --expect-fail wgt_ready
	scripts/check_layers $(PLACED_DEF) --damage $(DAMAGE_DIR)/layers.def
	scripts/check_layers $(DAMAGE_DIR)/layers.def --expect-fail
	tests/cases/floorplan_damage.sh $(PLATFORM_DIR) $(SYNTH_DIR)/$(TOP).v $(PLACED_DEF)

# The scan check on the layout netlist with one link of chain 7 skipping a cell
check-scan-damage: check-scan
	scripts/scan_shift damage --netlist $(SCAN_DIR)/netlist/netlist.v --chains $(SCAN_CHAINS) --chain 7 \
	  --out $(SCAN_DIR)/broken/netlist.v
	$(call simulate_gates,$(SCAN_DIR)/broken/netlist.v $(SCAN_DIR)/cells.v $(SIM_MODELS) $(SCAN_DIR)/scan_tb.sv,$(SCAN_TOP),1,,$(SCAN_DIR)/broken.log); \
	  scripts/scan_shift judge $(SCAN_DIR)/broken.log --chains $(SCAN_CHAINS) --status $$? --run broken --expect-fail 7

# The spare check on a copy of the final DEF without the group whose loss
# leaves a register farthest from the rest
SPARES_DAMAGE_DIR := $(CHECK_DIR)/spares_damage

check-spares-damage: final
	rm -rf $(SPARES_DAMAGE_DIR) && mkdir -p $(SPARES_DAMAGE_DIR)
	scripts/check_spares $(FINAL_DEF) --platform $(PLATFORM_DIR) --damage $(SPARES_DAMAGE_DIR)/final.def
	scripts/check_spares $(SPARES_DAMAGE_DIR)/final.def --platform $(PLATFORM_DIR) --record $(SPARES_RECORD) \
	  --expect-fail reach --expect-fail record

# Sign-off
# SIGNOFF_FLAGS passes options to the whole run, such as -j 8 --record.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FLAGS ?=

EARLY_DESIGN ?= $(RESULTS)/3_place.odb.def

early: $(if $(filter %.def,$(EARLY_DESIGN)),place,synth) sram-views
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN)

# Power of a sign-off run by unit, kind, threshold flavour and clock gate, and
# the lanes' prior-term stage part by part, from its power table, pin activity
# and final netlist
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_RUN_NAME ?= $(notdir $(POWER_RUN))
POWER_DIR := $(BUILD)/power_breakdown
POWER_TABLES ?= $(POWER_DIR)/$(POWER_RUN_NAME).rst

power-breakdown:
	mkdir -p $(POWER_DIR) $(dir $(POWER_TABLES))
	scripts/power_breakdown $(POWER_RUN) --run $(POWER_RUN_NAME) --limits signoff/$(TOP).limits.toml \
	  --output $(POWER_TABLES)

# Power at two-tone groups (GROUP_M1 = 1), for the saving of the held prior
# terms by group size (doc/plan.rst, Release 2.1 at full load): sign-off's
# power check over the first frame of the testbench's backlog run, which
# takes a tone every two cycles from about 4,777 to 5,665 ns in groups of two,
# read from 4,800 to 5,650 ns. scripts/power_groups writes a copy of the
# configuration that differs only in that run and window, and fails if it
# cannot tell the window's keys apart. POWER_GROUPS_ROOT lets the same run
# judge another checkout's build, such as release 2.0's.
POWER_GROUPS_ROOT ?= $(CURDIR)
POWER_GROUPS_RUN := test=backlog,seed=4

power-groups: $(if $(filter $(CURDIR),$(POWER_GROUPS_ROOT)),final sram-views)
	cd $(POWER_GROUPS_ROOT) && $(CURDIR)/scripts/power_groups --config signoff/$(TOP).toml \
	  --workload "$(POWER_GROUPS_RUN)" --from-ns 4800 --to-ns 5650 --output build/power_groups \
	  && signoff run build/power_groups/$(TOP).toml --only power -j $(THREADS) --out build/signoff/power_groups

# The same on a copy of the run whose power table ends in mid-line, where it
# must fail
POWER_DAMAGE_DIR := $(POWER_DIR)/damaged

power-breakdown-damage:
	rm -rf $(POWER_DAMAGE_DIR) && mkdir -p $(POWER_DAMAGE_DIR)/power
	ln -s $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/layout $(POWER_DAMAGE_DIR)/
	head -c 400000 $(POWER_RUN)/power/instances.tsv > $(POWER_DAMAGE_DIR)/power/instances.tsv
	if scripts/power_breakdown $(POWER_DAMAGE_DIR) --run damaged --limits signoff/$(TOP).limits.toml \
	  > $(POWER_DIR)/damaged.log 2>&1; then echo "fail  power_breakdown took a truncated power table"; exit 1; fi
	grep 'power_breakdown: .*instances.tsv' $(POWER_DIR)/damaged.log
	@echo "pass  power_breakdown fails on a truncated power table"
	$(MAKE) --no-print-directory power-breakdown-renamed

# And on a copy whose lanes have lost their LLR-shift copies, for which the
# prior-term table must find no cell
POWER_RENAMED_DIR := $(POWER_DIR)/renamed

power-breakdown-renamed:
	rm -rf $(POWER_RENAMED_DIR) && mkdir -p $(POWER_RENAMED_DIR)/power $(POWER_RENAMED_DIR)/activity \
	  $(POWER_RENAMED_DIR)/layout
	for file in power/instances.tsv activity/activity.tcl layout/final.v; do \
	  sed 's/u_lane\.shift_q/u_lane.shift_r/g' $(POWER_RUN)/$$file > $(POWER_RENAMED_DIR)/$$file || exit 1; done
	if scripts/power_breakdown $(POWER_RENAMED_DIR) --run renamed --limits signoff/$(TOP).limits.toml \
	  > $(POWER_DIR)/renamed.log 2>&1; then echo "fail  power_breakdown took lanes without shift copies"; exit 1; fi
	grep 'power_breakdown: .*no cell found for the LLR-shift copies' $(POWER_DIR)/renamed.log
	@echo "pass  power_breakdown fails on lanes without their LLR-shift copies"

# Static IR drop with the strap ends on the notch's two inner edges left
# unfed, for a top level that feeds the outer edges of the L only
IR_OUTER_DIR := $(BUILD)/ir_outer

ir-outer: final sram-views
	rm -rf $(IR_OUTER_DIR) && mkdir -p $(IR_OUTER_DIR)
	scripts/power_sources --feed outer flow/outline.tcl $(IR_OUTER_DIR)/$(TOP).power.toml
	sed 's|signoff/$(TOP).power.toml|$(IR_OUTER_DIR)/$(TOP).power.toml|' $(SIGNOFF_CONFIG) > $(IR_OUTER_DIR)/$(TOP).toml
	grep -q '$(IR_OUTER_DIR)/$(TOP).power.toml' $(IR_OUTER_DIR)/$(TOP).toml
	signoff run $(IR_OUTER_DIR)/$(TOP).toml --only ir --out $(IR_OUTER_DIR)/signoff

check: model-test sram-views sram-views-damage
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/check

ci: check route final check-route check-layers check-final check-scan equiv equiv-layout early

# The hand-off netlist is the one that equiv-layout proved: both are written
# from the final database the same way.
check-views-netlist: views equiv-layout
	cmp $(VIEWS_DIR)/$(TOP).v $(EQUIV_LAYOUT_DIR)/netlist/netlist.v
	@echo "pass  views netlist is the proved netlist of $(LAYOUT_STAGE).odb"

# The whole sign-off, after the project's own checks of what it does not
# measure
signoff: final sram-views sram-views-damage check-route check-layers check-final check-scan check-reset-x reload-check equiv \
	equiv-layout views check-views-netlist hold-report
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Whole sign-off of the ECO layout of eco/$(ECO) with its own configuration,
# after its own checks and views, then the report of its nets with that
# run's parasitics
signoff-eco: final sram-views
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-checks eco-check-final eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO) -D base=$(notdir $(BASE_RESULTS)) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-report ECO_SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_eco_$(ECO)
	cat $(ECO_DIR)/masks.txt $(ECO_REPORT_DIR)/nets.rst

# Metal-only ECO
# A change described in eco/NAME (ECO=NAME, the trial by default) is wired on the
# final database of the base with spare cells and revision ties alone. The
# layout goes to a flow variant of its own, where the flow's final report and
# GDS merge run on it as on the base.
ECO ?= trial
ECO_INPUT ?= eco/$(ECO)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_SOURCE := $(ECO_DIR)/source
ECO_VARIANT := eco_$(ECO)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LEFS = $$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | cut -d: -f2- | xargs)
# A change may build on an earlier one, which eco/NAME/base names. The earlier
# change's layout and patched copy are then the base, and its own base stays
# as it is.
ECO_BASE ?= $(strip $(shell cat $(ECO_INPUT)/base 2>/dev/null))
BASE_RESULTS := $(if $(ECO_BASE),$(FLOW_WORK)/results/asap7/$(TOP)/eco_$(ECO_BASE),$(RESULTS))
BASE_SOURCE := $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE)/source,.)
# $(call eco_run,SCRIPT,LOG,SETTINGS)
eco_run = $(3) $(PNR_RUN) flow/eco/$(1) > $(ECO_DIR)/$(2) 2>&1 || { tail -5 $(ECO_DIR)/$(2); exit 1; }

.PHONY: eco eco-source eco-sim eco-report eco-test eco-checks eco-check-def eco-check-layers eco-drc eco-equiv eco-equiv-damage eco-equiv-rtl eco-damage \
	eco-damage-layout eco-damage-masks eco-signoff eco-views eco-check-views-netlist eco-check-final eco-final-layers eco-final-floorplan \
	eco-final-scan eco-final-reset-x eco-ci signoff-eco eco-pictures

# Every patch in eco/NAME applies to a copy of the RTL, testbench, model, reset
# check bench and design description, and the copy's design.json names the
# patched files.
ECO_PATCHES = $(sort $(wildcard $(ECO_INPUT)/*.patch))

ECO_DESIGN := $(ECO_DIR)/design.json

eco-source:
	test -d $(ECO_INPUT)
	! test -f $(ECO_INPUT)/folded || { cat $(ECO_INPUT)/folded; exit 1; }
	rm -rf $(ECO_SOURCE) $(ECO_DESIGN) && mkdir -p $(ECO_SOURCE)
	cd $(BASE_SOURCE) && cp -r --parents rtl tb model tests/xcheck design.json $(abspath $(ECO_SOURCE))/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed 's|^|$(ECO_SOURCE)/|' $(ECO_SOURCE)/rtl/files.f > $(ECO_SOURCE)/files.f
	flow/eco/design_json --source $(ECO_SOURCE) --out $(ECO_DESIGN)

# The patched testbench on the patched RTL, one run for each of its plusargs,
# from a copy of its own, so that it can run beside the stage
ECO_SIM_DIR := $(BUILD)/eco_sim/$(ECO)

eco-sim:
	$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(ECO_SIM_DIR)/source ECO_DESIGN=$(ECO_SIM_DIR)/design.json
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(ECO_SIM_DIR)/design.json SIM_FILES=$(ECO_SIM_DIR)/source/files.f \
	  SIM_DIR=$(ECO_SIM_DIR)/runs

eco: final
	test -f $(ECO_INPUT)/changes.txt
	test -f $(BASE_RESULTS)/6_final.odb || { echo "no base layout: make eco ECO=$(ECO_BASE) first"; exit 1; }
	rm -rf $(ECO_DIR) $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(MAKE) --no-print-directory eco-source
	$(call synthesize,$(TOP),$(ECO_SOURCE)/files.f,constraints/func.sdc,$(ECO_DIR)/synth,)
	$(call eco_run,edit.tcl,edit.log,ECO_DATABASE=$(BASE_RESULTS)/6_final.odb ECO_DESCRIPTION=$(ECO_INPUT)/changes.txt \
	  ECO_NAME=$(ECO) ECO_WORK=$(ECO_DIR))
	grep -h 'FLW-096[12]' $(ECO_DIR)/edit.log
	$(call eco_run,route.tcl,route.log,ECO_LEFS="$(ECO_LEFS)" ECO_WORK=$(ECO_DIR))
	grep -h 'FLW-0963' $(ECO_DIR)/route.log
	grep -h 'Number of violations' $(ECO_DIR)/route.log | tail -1
	flow/eco/splice_def --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --touched $(ECO_DIR)/touched_nets.txt --out $(ECO_DIR)/eco.def
	$(call eco_run,load.tcl,load.log,ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_DIR)/eco.def \
	  ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb)
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	ls -l $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v
	cat $(ECO_DIR)/spares.tsv

eco-check-def:
	scripts/check_eco_def --base $(BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def --touched $(ECO_DIR)/touched_nets.txt

# The routing layers that differ from the base are the masks to remake, which
# eco/NAME/masks.txt states. The check compares ECO_LAYER_THREADS layers at a
# time, one process each, and eco-test runs two of them beside the proofs.
ECO_LAYER_THREADS ?= 3

eco-check-layers:
	scripts/check_eco_layers --platform $(PLATFORM_DIR) --base $(BASE_RESULTS)/6_final.gds --eco $(ECO_RESULTS)/6_final.gds \
	  --threads $(ECO_LAYER_THREADS) --masks $(ECO_INPUT)/masks.txt --masks-out $(ECO_DIR)/masks.txt

eco-drc:
	$(call eco_run,drc.tcl,drc.log,ECO_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_DRC_REPORT=$(ECO_DIR)/drc.rpt)
	grep -h '^router DRC' $(ECO_DIR)/drc.log

# The ECO netlist against the patched RTL, in two proofs: the synthesized
# netlist of the patched copy against that RTL, as make equiv proves the base,
# then the ECO layout's netlist against that synthesized netlist, with scan_en
# held low and the scan outputs left out of both, as equiv-layout proves the
# base. The single proof of the layout netlist against the RTL (eco-equiv-rtl)
# ran out of budget on the trial with no answer: the stages of the patched
# synthesis do not follow the base's netlist, which the layout kept.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

eco-equiv:
	$(call prove_equivalence,ECO $(ECO) synthesized netlist,$(ECO_EQUIV_DIR)/synthesis,\
	  $(ECO_DIR)/synth/reference.v,$(ECO_DIR)/synth/$(TOP).v,$(ECO_DIR)/synth/stages)
	$(call layout_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO_EQUIV_DIR)/netlist)
	flow/eco/netlist_reference --netlist $(ECO_DIR)/synth/$(TOP).v --boxes $(ECO_DIR)/synth/reference.v.boxes \
	  --remove-port scan_out --out $(ECO_EQUIV_DIR)/reference/synthesized.v
	$(call prove_equivalence,ECO $(ECO) layout netlist against its synthesized netlist,$(ECO_EQUIV_DIR)/layout,\
	  $(ECO_EQUIV_DIR)/reference/synthesized.v,$(ECO_EQUIV_DIR)/netlist/netlist_without_scan_out.v,,scan_en=0)

# The second proof on a copy of the ECO netlist with the gate at the output
# bit that the change alters inverted: it must find the difference.
ECO_CHANGED_OUTPUT_trial := prdata[4]

eco-equiv-damage: eco-equiv
	test -n '$(ECO_CHANGED_OUTPUT_$(ECO))'
	$(call mutate_netlist,$(ECO_EQUIV_DIR)/netlist/netlist_without_scan_out.v,$(ECO_CHANGED_OUTPUT_$(ECO)),$(ECO_EQUIV_DIR)/mutant/netlist.v)
	$(call prove_equivalence,ECO $(ECO) layout netlist with one gate inverted,$(ECO_EQUIV_DIR)/mutant/proof,\
	  $(ECO_EQUIV_DIR)/reference/synthesized.v,$(ECO_EQUIV_DIR)/mutant/netlist.v,,scan_en=0,different)

# The ECO layout netlist against the patched RTL in one proof, guided by the
# stages of the patched synthesis
eco-equiv-rtl:
	$(call layout_netlist,$(ECO_RESULTS)/6_final.odb,$(ECO_EQUIV_DIR)/netlist)
	$(call equivalence_reference,$(ECO_EQUIV_DIR)/reference/reference.v,$(ECO_SOURCE)/files.f,scan_out)
	$(call prove_equivalence,ECO $(ECO) layout netlist against the RTL,$(ECO_EQUIV_DIR)/rtl,\
	  $(ECO_EQUIV_DIR)/reference/reference.v,$(ECO_EQUIV_DIR)/netlist/netlist_without_scan_out.v,\
	  $(ECO_DIR)/synth/stages,scan_en=0)

# A copy of the ECO layout with one cell moved 1 um, streamed as the flow
# streams the layout, which both layout checks must refuse. The cell is the
# first spare that the ECO took, or else the first cell on a touched net. The
# mask list, stated without its last mask, must be refused as well, against the
# masks that eco-check-layers found.
ECO_DAMAGE_VARIANT := eco_$(ECO)_damaged
ECO_DAMAGE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_DAMAGE_VARIANT)

eco-damage: eco-damage-layout eco-damage-masks

eco-damage-layout:
	rm -rf $(ECO_DAMAGE_RESULTS) && mkdir -p $(ECO_DAMAGE_RESULTS) $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_DAMAGE_VARIANT)
	instance=$$(awk -F'\t' 'NR == 2 {print $$3}' $(ECO_DIR)/spares.tsv); \
	[ -n "$$instance" ] || instance=$$(awk -F'\t' 'NR == 1 {split($$2, pins, " "); sub(/\/[^\/]*$$/, "", pins[1]); print pins[1]}' \
	  $(ECO_DIR)/touched_nets.txt); \
	scripts/check_eco_def --base $(BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def --damage "$$instance" \
	  $(ECO_DAMAGE_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=$(ECO_DAMAGE_VARIANT) do-gds > $(ECO_DIR)/damage.log 2>&1 || { tail -20 $(ECO_DIR)/damage.log; exit 1; }
	scripts/check_eco_def --base $(BASE_RESULTS)/6_final.def --eco $(ECO_DAMAGE_RESULTS)/6_final.def \
	  --touched $(ECO_DIR)/touched_nets.txt --expect-fail
	scripts/check_eco_layers --platform $(PLATFORM_DIR) --base $(BASE_RESULTS)/6_final.gds \
	  --eco $(ECO_DAMAGE_RESULTS)/6_final.gds --threads $(ECO_LAYER_THREADS) --expect-fail

eco-damage-masks: eco-check-layers
	sed '$$d' $(ECO_INPUT)/masks.txt > $(ECO_DIR)/masks_short.txt
	scripts/check_eco_layers --masks $(ECO_DIR)/masks_short.txt --redrawn $(ECO_DIR)/masks.txt --expect-fail

eco-checks: eco-check-def eco-check-layers eco-drc eco-equiv

# The final-layout targets that sign-off does not measure, on the ECO layout:
# no shapes above M7, floorplan, Vt mix, port registers, the scan shift through
# every chain of its netlist, and the four-state reset check on the patched RTL
# and its synthesized netlist
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def

eco-check-final: eco-final-layers eco-final-floorplan eco-final-scan eco-final-reset-x

eco-final-layers:
	scripts/check_layers $(ECO_FINAL_DEF)
	scripts/check_layers $(ECO_RESULTS)/6_final.gds

eco-final-floorplan:
	scripts/check_floorplan --platform $(PLATFORM_DIR) --netlist $(SYNTH_DIR)/$(TOP).v --layout $(ECO_FINAL_DEF)
	scripts/check_vt_mix $(ECO_FINAL_DEF)
	scripts/check_port_registers --platform $(PLATFORM_DIR) $(ECO_FINAL_DEF)

eco-final-scan:
	$(MAKE) --no-print-directory check-scan LAYOUT_DATABASE=$(ECO_RESULTS)/6_final.odb LAYOUT_STAGE=$(ECO_VARIANT) \
	  SCAN_DIR=$(ECO_DIR)/scan

eco-final-reset-x:
	$(MAKE) --no-print-directory check-reset-x SIM_FILES=$(ECO_SOURCE)/files.f XCHECK_NETLIST=$(ECO_DIR)/synth/$(TOP).v \
	  XCHECK_BENCH=$(ECO_SOURCE)/tests/xcheck/aragats_sdm_xcheck_tb.sv XCHECK_DIR=$(ECO_DIR)/xcheck

# The stage on eco/$(ECO) with its checks and their damaged copies, as CI runs it.
# The checks share no output, so they run side by side, ECO_JOBS at a time, the
# longest first, and every one runs even when another has failed.
ECO_JOBS ?= 4
ECO_TESTS := eco-damage eco-checks eco-equiv-damage
eco_tests = $(MAKE) --no-print-directory --jobs=$(ECO_JOBS) --keep-going --output-sync=target

eco-test: eco
	$(eco_tests) $(ECO_TESTS)

# Hand-off views of the ECO layout, made and checked as those of the base, from
# the ECO's final database and GDS. The arcs against release 2.0's are written
# down but do not fail, because an ECO may change some on purpose. The scan
# chain table is the base's, which a metal-only change keeps.
ECO_VIEWS_DIR := $(ECO_DIR)/views

eco-views:
	for file in $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds; do \
	  [ -f $$file ] || { echo "no $$file: the ECO layout is made by make eco ECO=$(ECO)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-only VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_ARCS_OPTIONS=--allow-difference
	$(MAKE) --no-print-directory eco-check-views-netlist

# The ECO's hand-off netlist is the one that eco-equiv proved: both are written
# from the ECO database the same way.
eco-check-views-netlist:
	[ -f $(ECO_EQUIV_DIR)/netlist/netlist.v ] || { echo "no netlist of the ECO proof: make eco-equiv ECO=$(ECO)"; exit 1; }
	cmp $(ECO_VIEWS_DIR)/$(TOP).v $(ECO_EQUIV_DIR)/netlist/netlist.v
	@echo "pass  views netlist is the proved netlist of $(ECO_VARIANT)/6_final.odb"

# The trial ECO as CI runs it on the base: the stage, its checks and their
# damaged copies, and the final-layout targets
CI_ECO := trial

eco-ci:
	$(MAKE) --no-print-directory eco ECO=$(CI_ECO)
	$(eco_tests) $(ECO_TESTS) eco-check-final ECO=$(CI_ECO)

# Sign-off of the ECO layout with its own configuration; ECO_SIGNOFF_ONLY
# picks the checks.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_ONLY ?= slack,electrical,frozen

eco-signoff: sram-views
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco=$(ECO) -D base=$(notdir $(BASE_RESULTS)) --only $(ECO_SIGNOFF_ONLY) -j $(THREADS) --out $(BUILD)/signoff/eco_$(ECO)

# Every net of the change with its routed length and worst slew, and the worst
# setup and hold path through it at SS and FF, in functional mode with the
# parasitics of the ECO's sign-off run (ECO_SIGNOFF_OUT)
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_$(ECO)
ECO_REPORT_DIR := $(ECO_DIR)/report

eco-report:
	rm -rf $(ECO_REPORT_DIR) && mkdir -p $(ECO_REPORT_DIR)
	for corner in slow fast; do \
	  spef=$(ECO_SIGNOFF_OUT)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  [ -f $$spef ] || { echo "no parasitics $$spef: run the ECO's sign-off first"; exit 1; }; \
	  libraries=$$($(ORFS) print-$${corner^^}_LIB_FILES | cut -d: -f2- | xargs); \
	  [ -n "$$libraries" ] || { echo "no Liberty files for the $$corner corner"; exit 1; }; \
	  ECO_CORNER=$$corner ECO_LIBERTY="$$libraries" ECO_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$$spef \
	    ECO_SDC=constraints/func.sdc ECO_TOUCHED=$(ECO_DIR)/touched_nets.txt \
	    ECO_NETS_TABLE=$(ECO_REPORT_DIR)/nets_$$corner.tsv \
	    $(PNR_RUN) flow/eco/report.tcl > $(ECO_REPORT_DIR)/report_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_REPORT_DIR)/report_$$corner.log; exit 1; }; \
	done
	flow/eco/nets_table --slow $(ECO_REPORT_DIR)/nets_slow.tsv --fast $(ECO_REPORT_DIR)/nets_fast.tsv --name $(ECO) \
	  --out $(ECO_REPORT_DIR)/nets.rst

clean:
	rm -rf $(BUILD)/platform $(SYNTH_DIR) $(FLOW_WORK) $(SIM_DIR) $(LANES2_DIR) $(BUILD)/equiv $(CHECK_DIR) $(VIEWS_DIR) \
	  $(BUILD)/eco $(BUILD)/eco_sim $(RELOAD_DIR)
