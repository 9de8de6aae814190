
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
