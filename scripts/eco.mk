# Release 1.2 adds STATUS[6] LINE_ERROR in metal alone, on spare cells of
# the routed database of release 1.1. The frozen design's rtl/, tb/ and model/
# stay as they are; the change is applied to copies in $(ECO_SOURCES), and
# the edited layout, the new RTL's synthesis and their sign-off go to
# $(ECO_BUILD), laid out as $(BUILD) is.
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/line_error_rtl.patch eco/line_error_bench.patch
ECO_SCRIPT := eco/line_error.tcl
ECO_FLOW := $(CURDIR)/$(ECO_BUILD)/flow
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF := signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) -D build=$(ECO_BUILD) -D release=$(BUILD)
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff/$(TOP)

# routed DEF of release 1.1 (0ab18c3), which the edit must start from
ECO_BASE_DEF_SHA256 := 065cc50bc611e2397e45de2b52fa615957764e90e0d281f6fccb51c678edd361

ECO_SOURCES_KEY := $(call content_key,$(DESIGN_JSON) $(ECO_PATCHES) $(shell find rtl tb model -type f),)
ECO_SOURCES_STAMP := $(ECO_SOURCES)/.done-$(ECO_SOURCES_KEY)
ECO_LAYOUT_KEY := $(call content_key,$(ECO_SCRIPT),$(gds_KEY))
ECO_LAYOUT_STAMP := $(ECO_BUILD)/layout/.eco-$(ECO_LAYOUT_KEY)

.PHONY: eco-sources eco-synth eco

eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP):
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do
	  patch -p1 -s -d $(ECO_SOURCES) < $$patch
	done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[3] + "/"; \
	  moved = lambda files: [prefix + name if name.split("/")[0] in ("rtl", "tb", "model") else name for name in files]; \
	  design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["bench"]["inc"] = moved(design["bench"]["inc"]); design["model"] = moved([design["model"]])[0]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(DESIGN_JSON) $(ECO_DESIGN) $(ECO_SOURCES)
	touch $@

# Release 1.1's synthesized netlist with the change made as the edit makes
# it in the layout, which sign-off's equiv takes as files.synth. A new
# synthesis of the changed RTL builds the fit sums of one refit pass another
# way, and equiv leaves 114 of their registers undecided against the layout
# (run record "Line error flag in metal"); the new RTL is proved against the
# edited netlist by sign-off's rtl and by make eco-equiv.
ECO_NETLIST_CHANGES := eco/line_error_netlist.txt
ECO_SYNTH_STAMP := $(ECO_BUILD)/synth/.done-$(call content_key,$(ECO_NETLIST_CHANGES) scripts/netlist_patch.py,$(SYNTH_KEY))

.PHONY: eco-resynth

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): | $(SYNTH_STAMP)
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	python3 scripts/netlist_patch.py $(SYNTH_DIR)/$(TOP).v $(ECO_NETLIST_CHANGES) $(ECO_BUILD)/synth/$(TOP).v
	touch $@

# the changed RTL synthesized anew, the freshness guard of make eco-equiv
eco-resynth: eco-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_BUILD)/resynth DESIGN_JSON=$(ECO_DESIGN)

# the edit, on a copy of release 1.1's routed database
eco: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP): | $(call stage_stamp,gds)
	base=$$(sha256sum < $(LAYOUT_DIR)/final.def | cut -c1-64)
	if [ $$base != $(ECO_BASE_DEF_SHA256) ]; then
	  echo "eco: $(LAYOUT_DIR)/final.def (sha256 $$base) is not the routed DEF of release 1.1"
	  exit 1
	fi
	rm -rf $(ECO_FLOW) $(ECO_BUILD)/layout
	mkdir -p $(ECO_FLOW)/results $(ECO_BUILD)/layout
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW)/results/
	folders="RESULTS_DIR=$(ECO_FLOW)/results LOG_DIR=$(ECO_FLOW)/logs \
	  REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects"
	if ! $(FLOW_MAKE) $$folders run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_line_error > /dev/null 2>&1; then
	  tail -20 $(ECO_FLOW)/logs/eco_line_error.log
	  exit 1
	fi
	$(FLOW_MAKE) $$folders do-gds > $(ECO_FLOW)/logs/gds.log 2>&1
	rm $(ECO_FLOW)/results/6_1_merged.gds
	cp $(ECO_FLOW)/results/6_final.def $(ECO_BUILD)/layout/final.def
	cp $(ECO_FLOW)/results/6_final.gds $(ECO_BUILD)/layout/final.gds
	cp $(LAYOUT_DIR)/placed.def $(ECO_BUILD)/layout/placed.def
	grep -E '^(eco|reroute|trunk width):|ANT-0002|DRT-0199' $(ECO_FLOW)/logs/eco_line_error.log | tail -8
	violations=$$(grep 'Number of violations' $(ECO_FLOW)/logs/eco_line_error.log | tail -1 | sed 's/.*= //;s/\.$$//')
	if [ "$$violations" != 0 ]; then
	  echo "eco: the router ended with $${violations:-an unknown number of} violations"
	  exit 1
	fi
	touch $@

# The edited netlist against the changed RTL, as make equiv proves release
# 1.1, with the stages of release 1.1's synthesis as hints.
.PHONY: eco-equiv

eco-equiv: eco eco-resynth
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_FLOW)/results/6_final.v DESIGN_JSON=$(ECO_DESIGN) \
	  SYNTH_DIR=$(ECO_BUILD)/resynth EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_HINT_RTL="$(RTL_FILES)"

# The length of the nets that the change joins, and the worst setup and
# hold slack through each of their pins, in each mode at the slow and fast
# corners, on sign-off's parasitics; with release 1.1's figures where its
# whole sign-off is at hand.
ECO_PATHS_DIR := $(ECO_BUILD)/paths
ECO_PATHS_MODES := func shift mbist
ECO_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ECO_PATHS_BASE_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
ECO_PATHS_RUNS := $(foreach mode,$(ECO_PATHS_MODES),$(foreach corner,$(ECO_PATHS_CORNERS),$(mode)-$(corner)))

# $(1): netlist, $(2): sign-off folder, $(3): mode, $(4): corner, $(5): report
define ECO_PATHS_RUN
mkdir -p $(dir $(5))
test -f $(2)/parasitics/$(4).spef || { echo "no sign-off parasitics at $(2)/parasitics/$(4).spef"; exit 1; }
env ECO_LIBS="$(call eco_paths_libs,$(4))" ECO_NETLIST=$(1) ECO_TOP=$(TOP) ECO_SPEF=$(2)/parasitics/$(4).spef \
  ECO_ROOT=$(CURDIR) ECO_SDC=constraints/$(TOP)_$(3).sdc ECO_OUT=$(5) \
  ECO_NETS="$$(sed 's/\[/\\[/g; s/\]/\\]/g' $(ECO_FLOW)/results/eco_nets.txt)" \
  sta -no_splash -exit scripts/eco_paths.tcl > $(5:.tsv=.log) 2>&1 || { tail -5 $(5:.tsv=.log); exit 1; }
endef

eco_paths_libs = $(KIT_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT_DIR)/lib/$(macro)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1)).lib)
eco_paths_mode = $(word 1,$(subst -, ,$(1)))
eco_paths_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: eco-paths

$(ECO_PATHS_DIR)/%.tsv: $(ECO_FLOW)/results/6_final.v scripts/eco_paths.tcl
	$(call ECO_PATHS_RUN,$<,$(ECO_SIGNOFF_OUT),$(call eco_paths_mode,$*),$(call eco_paths_corner,$*),$@)

$(ECO_PATHS_DIR)/base/%.tsv: $(FLOW_RESULTS)/6_final.v scripts/eco_paths.tcl
	$(call ECO_PATHS_RUN,$<,$(ECO_PATHS_BASE_SIGNOFF),$(call eco_paths_mode,$*),$(call eco_paths_corner,$*),$@)

eco-paths: $(addprefix $(ECO_PATHS_DIR)/,$(addsuffix .tsv,$(ECO_PATHS_RUNS))) \
  $(if $(wildcard $(ECO_PATHS_BASE_SIGNOFF)/parasitics),$(addprefix $(ECO_PATHS_DIR)/base/,$(addsuffix .tsv,$(ECO_PATHS_RUNS))))
	python3 scripts/net_lengths.py $(ECO_BUILD)/layout/final.def --nets $(ECO_FLOW)/results/eco_nets.txt \
	  --before $(LAYOUT_DIR)/final.def | tee $(ECO_PATHS_DIR)/wires.tsv
	python3 scripts/eco_paths.py $(ECO_PATHS_DIR) --modes $(ECO_PATHS_MODES) --corners $(ECO_PATHS_CORNERS) \
	  $(if $(wildcard $(ECO_PATHS_BASE_SIGNOFF)/parasitics),--base $(ECO_PATHS_DIR)/base) --table $(ECO_PATHS_DIR)/paths.tsv

# The change's bench on release 1.1's RTL and routed netlist, where its new
# checks must fail: sign-off's bench and gatesim with the changed bench and
# model, but release 1.1's RTL, synthesis and layout. It passes only when
# both checks fail.
ECO_OLD := $(ECO_BUILD)/release_1_1
ECO_OLD_THREADS := 4

.PHONY: eco-tests-old

eco-tests-old: eco-sources gds
	rm -rf $(ECO_OLD)
	mkdir -p $(ECO_OLD)
	ln -s $(CURDIR)/$(SYNTH_DIR) $(ECO_OLD)/synth
	ln -s $(CURDIR)/$(LAYOUT_DIR) $(ECO_OLD)/layout
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); old = json.load(open(sys.argv[2])); \
	  design["files"] = old["files"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_DESIGN) $(DESIGN_JSON) $(ECO_OLD)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_OLD_THREADS) -D build=$(ECO_OLD) -D release=$(BUILD) --only bench,gatesim \
	  --out $(ECO_OLD)/signoff > $(ECO_OLD)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error)' $(ECO_OLD)/signoff.log || true
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  status = {name: checks.get(name, {}).get("status") for name in ("bench", "gatesim")}; \
	  print("eco-tests-old:", ", ".join(f"{name} {value}" for name, value in status.items()), "(fail expected)"); \
	  sys.exit(0 if all(value == "fail" for value in status.values()) else 1)' $(ECO_OLD)/signoff/report.json

# Trial of a metal-only change on copies of the routed database. The edit
# takes a spare flop's D off its tie net and drives it from a spare gate of
# the same group. The moved variant also moves one cell by one site, which
# the frozen check must refuse. The release layout in build/flow/results and
# build/layout is only read.
TRIAL_DIR := $(BUILD)/eco
TRIAL_THREADS := 4
TRIAL_GATE := spare_g20_nand0
TRIAL_FLOP := spare_g20_flop0
TRIAL_MOVED_CELL := spare_g40_buf0
TRIAL_CONFIG := signoff/$(TOP)_trial.toml

# $(1): variant folder, $(2): cell to move, or empty
define TRIAL_EDIT
rm -rf $(1)
mkdir -p $(1)/results $(1)/layout
cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(1)/results/
folders="NUM_CORES=$(TRIAL_THREADS) RESULTS_DIR=$(CURDIR)/$(1)/results LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(1)/objects"
start=$$(date +%s)
if ! env ECO_GATE=$(TRIAL_GATE) ECO_FLOP=$(TRIAL_FLOP) ECO_MOVE=$(2) $(FLOW_MAKE) $$folders run \
  RUN_SCRIPT=$(CURDIR)/flow/eco_trial.tcl RUN_LOG_NAME_STEM=eco_trial > /dev/null 2>&1; then
  tail -20 $(1)/logs/eco_trial.log
  exit 1
fi
$(FLOW_MAKE) $$folders do-gds > $(1)/logs/gds.log 2>&1
cp $(1)/results/6_final.def $(1)/layout/final.def
cp $(1)/results/6_final.gds $(1)/layout/final.gds
rm $(1)/results/6_1_merged.gds
grep '^eco:' $(1)/logs/eco_trial.log
echo "$(1): $$(grep 'Number of violations' $(1)/logs/eco_trial.log | tail -1 | sed 's/.*= //;s/\.$$//'), router violations," \
  "edit and stream in $$(( $$(date +%s) - start )) s"
endef

# The frozen check must end as $(2), and the moved variant must fail it on
# exactly the one moved cell, not on a file that could not be read.
# $(1): variant folder, $(2): pass or fail
define TRIAL_FROZEN
signoff run $(TRIAL_CONFIG) -j $(TRIAL_THREADS) -D build=$(1) --only frozen --out $(1)/signoff \
  > $(1)/signoff.log 2>&1 || true
grep -E '^(PASS|FAIL|ERROR) +frozen|^ +(fail|error)' $(1)/signoff.log || true
python3 -c 'import json, sys; path, expected, name = sys.argv[1:]; \
  frozen = json.load(open(path))["checks"]["frozen"]; status = frozen["status"]; \
  moved = frozen["figures"].get("cells_moved", {}).get("value"); \
  print(f"{name}: frozen {status}, {moved} cells moved, expected {expected}"); \
  sys.exit(0 if status == expected and (expected == "pass" or moved == 1) else 1)' \
  $(1)/signoff/report.json $(2) $(1) || status=1
endef

.PHONY: eco-trial

eco-trial:
	@test -f $(FLOW_RESULTS)/6_final.odb -a -f $(LAYOUT_DIR)/final.def || { echo "eco-trial: no routed layout in $(BUILD)"; exit 1; }
	$(call TRIAL_EDIT,$(TRIAL_DIR)/pass,)
	$(call TRIAL_EDIT,$(TRIAL_DIR)/moved,$(TRIAL_MOVED_CELL))
	status=0
	$(call TRIAL_FROZEN,$(TRIAL_DIR)/pass,pass)
	$(call TRIAL_FROZEN,$(TRIAL_DIR)/moved,fail)
	exit $$status
