SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

TOP := tarnow_pse
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
RESET_PORTS := rst_core_n rst_axi_n rst_fab_n

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_CONFIG ?= flow/config.mk
DESIGN_JSON ?= design.json

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

# the refit count stays at the default of the RTL unless given here
REFITS ?=

# kit views, slow corner
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef

# sources, as design.json lists them
design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
  v = [f"{k}={x}" for k, x in v.items()] if isinstance(v, dict) else v; print(" ".join(v))' 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

FLOW_SDC := constraints/$(TOP)_flow.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/$(TOP)_common.sdc

include tools/tools.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/power.mk
include scripts/abstract.mk
include scripts/exceptions.mk
include scripts/paths.mk

# reads of table copy 0 at the address of its read before, in the peak window
TABLE_REPEAT_LIMIT := 0
include scripts/table_power.mk

# Each stage is keyed on a hash of the content of its inputs and of the
# commands that build it, so a stage is redone when and only when these change.
content_key = $(firstword $(shell { cat $(sort $(1)) /dev/null; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-16))

SYNTH_PARAMETERS := $(if $(REFITS),REFITS=$(REFITS))
SYNTH_COMMAND := $(call SYNTHESIZE,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,$(SYNTH_PARAMETERS))
SYNTH_KEY := $(call content_key,$(DESIGN_JSON) $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) \
  tools/synth.tcl $(FLOW_SDC_FILES),$(RTL_FILES) $(SYNTH_COMMAND) $(SYNTH_TOOL_VERSION))
SYNTH_STAMP := $(SYNTH_DIR)/.done-$(SYNTH_KEY)

FLOW_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_WORK)/logs REPORTS_DIR=$(FLOW_WORK)/reports \
  OBJECTS_DIR=$(FLOW_WORK)/objects NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/$(TOP).v SDC_FILE=$(CURDIR)/$(SYNTH_DIR)/$(TOP).sdc \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Layout inputs by the first stage that reads them. The key of a stage holds
# the key of the stage before it, so a change redoes its own stage and the
# later ones. A file of the flow folder not named here counts from the floorplan,
# except the ECO scripts, which the flow never runs.
FLOW_FOLDER := $(dir $(FLOW_CONFIG))
ECO_INPUTS := $(addprefix $(FLOW_FOLDER),eco_trial.tcl)
PLACE_INPUTS := $(addprefix $(FLOW_FOLDER),spare_cells.tcl spare_plan.tcl scan_stitch.tcl)
CTS_INPUTS := $(addprefix $(FLOW_FOLDER),clock_tree.mk macro_clock_detach.tcl macro_clock.tcl clock_tree.tcl \
  unloaded_cells.tcl)
GRT_INPUTS := $(addprefix $(FLOW_FOLDER),routing.mk global_route.tcl channel_mouths.tcl)
ROUTE_INPUTS := $(addprefix $(FLOW_FOLDER),detail_route.mk fill.tcl reroute.tcl rail_moves.tcl crossed_wires.tcl trunk_width.tcl) tools/route_repair.tcl
FLOORPLAN_INPUTS := $(filter-out $(PLACE_INPUTS) $(CTS_INPUTS) $(GRT_INPUTS) $(ROUTE_INPUTS) $(ECO_INPUTS), \
  $(shell find $(FLOW_FOLDER) -type f 2>/dev/null)) tools/floorplan.tcl

# run-time copies of the SRAM views for the flow, with the A_DOUT capacitance
# limit in the library's unit less a margin and a tighter input edge limit at
# the slow corner (flow/config.mk)
SRAM_LIB_DIR := $(BUILD)/libs
SRAM_LIBS := $(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(KIT_DIR)/lib/$(master)_$(corner).lib))
SRAM_LIB_FIX := sed -e 's/max_capacitance  *: *"6.4e-14"/max_capacitance : "0.058"/' \
  -e 's/max_transition  *: *"0.5952"/max_transition : "0.45"/'

floorplan_KEY := $(call content_key,$(FLOORPLAN_INPUTS),$(SYNTH_KEY) $(FLOW_MAKE) $(FLOW_HOME) $(LAYOUT_TOOL_VERSION) $(SRAM_LIB_FIX))
place_KEY := $(call content_key,$(PLACE_INPUTS),$(floorplan_KEY))
cts_KEY := $(call content_key,$(CTS_INPUTS),$(place_KEY))
grt_KEY := $(call content_key,$(GRT_INPUTS),$(cts_KEY))
route_KEY := $(call content_key,$(ROUTE_INPUTS),$(grt_KEY))
gds_KEY := $(route_KEY)
stage_stamp = $(LAYOUT_DIR)/.$(1)-$($(1)_KEY)

# stamps of the given stages under any key
stale_stamps = rm -f $(foreach stage,$(1),$(LAYOUT_DIR)/.$(stage)-*)

# results of a stage and of every later one, which are removed before it runs
flow_clean = cd $(FLOW_WORK) && rm -rf $(foreach folder,results logs reports,$(addprefix $(folder)/,$(1)))

.PHONY: all synth counts floorplan place cts grt route gds picture signoff-early ci signoff drc-deck spare-map cell-kinds clean

all: signoff

# synthesis
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	echo "synthesis of $(TOP) $(SYNTH_PARAMETERS) into $(SYNTH_DIR)"
	if ! $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1; then
	  tail -40 $(SYNTH_DIR)/synth.log
	  exit 1
	fi
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log
	cp $(FLOW_SDC) $(SYNTH_DIR)/$(TOP).sdc
	touch $@

# cell counts at both refit counts
counts: synth
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(BUILD)/synth-refits1 REFITS=1
	for folder in $(SYNTH_DIR) $(BUILD)/synth-refits1; do
	  $(call COUNT_CELLS,$$folder/$(TOP).v) > $$folder/$(TOP).counts.txt 2>/dev/null
	  awk -v name=$$folder '$$3 == "cells" { all = $$1 } $$3 ~ /^sg13g2_(buf|tie)/ { spare += $$1 }
	    END { printf "%s: %d cells, %d logic cells without buffers and ties\n", name, all, all - spare }' \
	    $$folder/$(TOP).counts.txt
	done

# layout
floorplan: $(call stage_stamp,floorplan)
place: $(call stage_stamp,place)
cts: $(call stage_stamp,cts)
grt: $(call stage_stamp,grt)
route: $(call stage_stamp,route)
gds: $(call stage_stamp,gds)

$(call stage_stamp,floorplan): | $(SYNTH_STAMP)
	rm -rf $(FLOW_WORK) $(LAYOUT_DIR) $(SRAM_LIB_DIR)
	mkdir -p $(FLOW_RESULTS) $(LAYOUT_DIR) $(SRAM_LIB_DIR)
	for lib in $(SRAM_LIBS); do
	  $(SRAM_LIB_FIX) $$lib > $(SRAM_LIB_DIR)/$$(basename $$lib)
	done
	cp $(SYNTH_DIR)/$(TOP).v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/$(TOP).sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(FLOW_RESULTS)/1_synth.odb
	$(FLOW_MAKE) do-floorplan
	touch $@

$(call stage_stamp,place): | $(call stage_stamp,floorplan)
	($(call flow_clean,3_* 4_* 5_* 6_*))
	$(call stale_stamps,place cts grt route gds)
	rm -f $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $(LAYOUT_DIR)/placed.def
	touch $@

$(call stage_stamp,cts): | $(call stage_stamp,place)
	($(call flow_clean,4_* 5_* 6_*))
	$(call stale_stamps,cts grt route gds)
	rm -f $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(FLOW_MAKE) do-cts
	touch $@

$(call stage_stamp,grt): | $(call stage_stamp,cts)
	($(call flow_clean,5_* 6_*))
	$(call stale_stamps,grt route gds)
	rm -f $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(FLOW_MAKE) do-grt
	touch $@

$(call stage_stamp,route): | $(call stage_stamp,grt)
	($(call flow_clean,5_2_* 5_3_* 5_route* 6_*))
	$(call stale_stamps,route gds)
	rm -f $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(call stage_stamp,gds): | $(call stage_stamp,route)
	($(call flow_clean,6_*))
	$(call stale_stamps,gds)
	rm -f $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	cp $(FLOW_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	touch $@

# trial of a metal-only change on the routed database
include scripts/eco_trial.mk

# picture of the routed layout, committed as doc/images/layout.png
PICTURE ?= doc/images/layout.png

picture: gds
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def RESOLUTION=2.5 PICTURE=$(PICTURE) \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# map and picture of the spare groups of the routed layout
STDCELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

spare-map: gds
	python3 scripts/spare_map.py $(LAYOUT_DIR)/final.def --placed $(LAYOUT_DIR)/placed.def --lef $(STDCELL_LEF) \
	  --map doc/spare_map.csv --source "the routed DEF of commit $$(git rev-parse --short HEAD)"
	python3 scripts/spare_picture.py $(LAYOUT_DIR)/final.def doc/images/spares.png \
	  $(addprefix --lef ,$(STDCELL_LEF) $(SRAM_LEFS))

# placed cells of the routed layout by the step that made them
cell-kinds: gds
	python3 scripts/cell_kinds.py $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(STDCELL_LEF) $(SRAM_LEFS))

# sign-off
EARLY_OUT := $(BUILD)/signoff/early

signoff-early: place
	$(SIGNOFF) --early $(LAYOUT_DIR)/placed.def --out $(EARLY_OUT)

# the whole sign-off run, then the project's own checks on the same layout

signoff: gds
	status=0
	$(SIGNOFF) --out $(SIGNOFF_OUT) || status=1
	$(MAKE) --no-print-directory checks EM_RUN=$(SIGNOFF_OUT) || status=1
	exit $$status

# The kit's whole DRC deck, extra and density rules included, on the same
# layout; it takes about an hour at this size. The density rules that only
# the chip's metal fill can meet are listed in signoff/chip_fill_rules, and
# markers of those rules alone are accepted.
DECK_CONFIG := signoff/$(TOP)_deck.toml
DECK_OUT := $(BUILD)/signoff/$(TOP)-deck
DECK_FILL_RULES := signoff/chip_fill_rules

drc-deck: gds
	signoff run $(DECK_CONFIG) --only drc -j $(THREADS) --out $(DECK_OUT) || true
	python3 scripts/deck_verdict.py $(DECK_OUT)/report.json $(DECK_FILL_RULES)

# continuous integration: every step runs, and the run fails if any failed
CI_DIR := $(BUILD)/ci

ci:
	@mkdir -p $(CI_DIR)
	passed=0
	failed=0
	step() {
	  local name=$$1
	  shift
	  echo "=== $$name: $$*"
	  if "$$@" 2>&1 | tee $(CI_DIR)/$$name.log; then
	    echo "--- $$name passed"
	    passed=$$((passed + 1))
	  else
	    echo "--- $$name FAILED"
	    failed=$$((failed + 1))
	  fi
	}
	step function $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function
	step flow $(MAKE) --no-print-directory gds
	# the placed layout where the flow got that far, else the synthesized netlist
	if [ -f $(LAYOUT_DIR)/placed.def ]; then
	  step early $(SIGNOFF) --early $(LAYOUT_DIR)/placed.def --out $(EARLY_OUT)
	else
	  step early $(SIGNOFF) --early $(SYNTH_DIR)/$(TOP).v --out $(EARLY_OUT)
	fi
	step route-check python3 scripts/check_route.py --work $(FLOW_WORK)
	step equiv $(MAKE) --no-print-directory equiv
	step flow-logs $(MAKE) --no-print-directory flow-logs
	step check-cases $(MAKE) --no-print-directory checks-cases
	if [ -f scripts/check_floorplan.py ]; then
	  step floorplan-check python3 scripts/check_floorplan.py
	fi
	echo "ci: $$passed passed, $$failed failed"
	[ $$failed -eq 0 ]

# the tools' own messages on constraints, placement, macros and supplies
.PHONY: flow-logs
flow-logs:
	@test -f $(SYNTH_DIR)/synth.log || { echo "no synthesis log"; exit 1; }
	logs=$$(find $(FLOW_WORK)/logs $(FLOW_WORK)/reports -type f \( -name '*.log' -o -name '*.rpt' \) 2>/dev/null | sort)
	test -n "$$logs" || { echo "no flow logs"; exit 1; }
	status=0
	grep -H $(SYNTH_LOG_ERRORS) $(SYNTH_DIR)/synth.log && status=1
	grep -H $(FLOW_LOG_ERRORS) $$logs && status=1
	if [ $$status -eq 0 ]; then
	  echo "the synthesis log and $$(echo $$logs | wc -w) flow logs hold no such message"
	fi
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth-refits1 $(BUILD)/flow $(BUILD)/layout $(BUILD)/signoff $(BUILD)/ci
