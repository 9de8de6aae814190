POWER_DIR ?= $(BUILD)/power
POWER_THREADS := 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/power.mk

# the layout under analysis, the release build unless a saved copy is named
POWER_DEF ?= $(LAYOUT_DIR)/final.def
POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
POWER_DESIGN ?= $(DESIGN_JSON)

# bench and models
POWER_PERIOD_NS := 7.843
POWER_BENCH = $(if $(wildcard $(POWER_DESIGN)),$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))'),$(POWER_DESIGN))
POWER_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
POWER_MIN_SHARE := 0.8

# views and corners
POWER_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
POWER_LEFS := $(POWER_KIT)/lef/sg13g2_tech.lef $(POWER_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/lef/$(macro).lef)
POWER_CORNERS := slow typ fast
POWER_CELLS_slow := slow_1p08V_125C
POWER_CELLS_typ := typ_1p20V_25C
POWER_CELLS_fast := fast_1p32V_m40C
POWER_SRAMS_slow := slow_1p08V_125C
POWER_SRAMS_typ := typ_1p20V_25C
POWER_SRAMS_fast := fast_1p32V_m55C
POWER_SUPPLY_slow := 1.08
POWER_SUPPLY_typ := 1.2
POWER_SUPPLY_fast := 1.32
power_libs = $(POWER_KIT)/lib/sg13g2_stdcell_$(POWER_CELLS_$(1)).lib \
  $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/lib/$(macro)_$(POWER_SRAMS_$(1)).lib)
power_spef = $(POWER_SPEF_DIR)/$(POWER_CELLS_$(1)).spef

# The grid is solved at the peak workload's power. It is linear, so the
# drops and currents are then scaled to 1.25 times that power, and the drop
# is held to the block's share there (1.2% at the workload's power).
POWER_SCALE := 1.25
POWER_IR_CORNER ?= typ
POWER_IR_LIMIT := 1.5
POWER_TAPS := 10
POWER_MAP ?= $(POWER_DIR)/ir/drop_map.png

POWER_ACTIVITY_DIR := $(POWER_DIR)/activity
POWER_SAIF := $(POWER_ACTIVITY_DIR)/peak.saif
POWER_IR_DIR := $(POWER_DIR)/ir

# an OpenROAD script at corner $(1), with more settings $(2)
POWER_OPENROAD = env POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(call power_libs,$(1))" \
  POWER_SPEF=$(call power_spef,$(1)) POWER_SAIF=$(POWER_SAIF) $(2) \
  openroad -no_splash -threads $(POWER_THREADS) -exit

.PHONY: power-reports power-activity power-em power-map power-cases $(addprefix power-,$(POWER_CORNERS)) power-ir

power-reports: power-activity $(addprefix power-,$(POWER_CORNERS)) power-ir power-em

# activity of the peak window, from the routed netlist
power-activity: $(POWER_SAIF)

$(POWER_SAIF): $(POWER_NETLIST) $(POWER_BENCH) scripts/peak_window.py scripts/saif_pins.py
	mkdir -p $(POWER_ACTIVITY_DIR)
	rm -f $(POWER_ACTIVITY_DIR)/*
	$(call POWER_SIMULATE,$(POWER_NETLIST),) > $(POWER_ACTIVITY_DIR)/workload.log 2>&1 || true
	python3 scripts/peak_window.py --min-share $(POWER_MIN_SHARE) --window $(POWER_ACTIVITY_DIR)/window.txt \
	  $(POWER_ACTIVITY_DIR)/workload.log | tee $(POWER_ACTIVITY_DIR)/activity.rpt
	read start end < $(POWER_ACTIVITY_DIR)/window.txt
	$(call POWER_SIMULATE,$(POWER_NETLIST),$(call POWER_ACTIVITY,$(POWER_ACTIVITY_DIR)/nets.saif,$$start,$$end, \
	  $(POWER_ACTIVITY_DIR)/status.txt)) > $(POWER_ACTIVITY_DIR)/window.log 2>&1 || true
	# The simulator exits with 1 at its time limit, so its status file tells
	# whether the run reached the end of the window, with no error on the way.
	if grep -q '^ERROR\|^BENCH' $(POWER_ACTIVITY_DIR)/window.log || ! grep -q '^timeout' $(POWER_ACTIVITY_DIR)/status.txt; then
	  echo "FAIL: the activity run ended early: $$(tail -1 $(POWER_ACTIVITY_DIR)/status.txt)" | tee -a $(POWER_ACTIVITY_DIR)/activity.rpt
	  exit 1
	fi
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $(POWER_ACTIVITY_DIR)/nets.saif)
	echo "activity from $$start to $$end ps, $$duration ps recorded" | tee -a $(POWER_ACTIVITY_DIR)/activity.rpt
	python3 scripts/saif_pins.py --netlist $(POWER_NETLIST) --top $(TOP) --scope tb_tarnow_pse/dut \
	  $(POWER_ACTIVITY_DIR)/nets.saif $@.new | tee -a $(POWER_ACTIVITY_DIR)/activity.rpt
	mv $@.new $@

# power at each corner, from the netlist
define power_corner
power-$(1): $(POWER_DIR)/power/$(1).rpt

$(POWER_DIR)/power/$(1).rpt: $(POWER_SAIF) $(POWER_NETLIST) $(call power_spef,$(1)) scripts/power_report.tcl
	mkdir -p $(POWER_DIR)/power
	$(call POWER_OPENROAD,$(1),POWER_NETLIST=$(POWER_NETLIST) POWER_REPORT=$$@.new) \
	  scripts/power_report.tcl > $(POWER_DIR)/power/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/power/$(1).log; exit 1; }
	mv $$@.new $$@
	grep -A12 '^Group' $$@
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,$(corner))))

# static IR drop and grid currents of both rails, from the routed DEF
power-ir: $(POWER_IR_DIR)/ir.rpt

$(POWER_IR_DIR)/ir.rpt: $(POWER_SAIF) $(POWER_DEF) $(call power_spef,$(POWER_IR_CORNER)) scripts/power_grid.tcl scripts/ir_report.py
	rm -rf $(POWER_IR_DIR)
	mkdir -p $(POWER_IR_DIR)
	$(call POWER_OPENROAD,$(POWER_IR_CORNER),POWER_DEF=$(POWER_DEF) POWER_IR_DIR=$(POWER_IR_DIR) \
	  POWER_SUPPLY=$(POWER_SUPPLY_$(POWER_IR_CORNER)) POWER_TAPS=$(POWER_TAPS)) \
	  scripts/power_grid.tcl > $(POWER_IR_DIR)/grid.log 2>&1 || { tail -20 $(POWER_IR_DIR)/grid.log; exit 1; }
	for net in VDD VSS; do
	  if [ -s $(POWER_IR_DIR)/$$net.errors ]; then
	    echo "FAIL: the grid analysis of $$net reported errors in $(POWER_IR_DIR)/$$net.errors"
	    exit 1
	  fi
	done
	python3 scripts/ir_report.py --def $(POWER_DEF) --log $(POWER_IR_DIR)/grid.log \
	  --supply $(POWER_SUPPLY_$(POWER_IR_CORNER)) --limit $(POWER_IR_LIMIT) --scale $(POWER_SCALE) \
	  --picture $(POWER_IR_DIR)/drop_map.png \
	  $(foreach net,VDD VSS,$(net)=$(POWER_IR_DIR)/$(net).voltage.csv,$(POWER_IR_DIR)/$(net).vsrc) > $@.new
	mv $@.new $@
	cat $@

# The committed picture is made with POWER_MAP=doc/images/ir_drop.png.
power-map: $(POWER_IR_DIR)/ir.rpt
	python3 scripts/ir_report.py --def $(POWER_DEF) --log $(POWER_IR_DIR)/grid.log \
	  --supply $(POWER_SUPPLY_$(POWER_IR_CORNER)) --limit $(POWER_IR_LIMIT) --scale $(POWER_SCALE) \
	  --picture $(POWER_MAP) \
	  $(foreach net,VDD VSS,$(net)=$(POWER_IR_DIR)/$(net).voltage.csv,$(POWER_IR_DIR)/$(net).vsrc)

# supply current density of the grid currents above
power-em: $(POWER_IR_DIR)/ir.rpt
	mkdir -p $(POWER_DIR)/em
	$(MAKE) --no-print-directory check-em EM_CURRENTS=$(POWER_IR_DIR) CHECKS_DIR=$(POWER_DIR)/em \
	  CHECKS_DEF=$(POWER_DEF) EM_CURRENT_SCALE=$(POWER_SCALE) EM_COLUMNS=$(EM_COLUMN_HALO) 2>&1 | tee $(POWER_DIR)/em/em.rpt

# the activity, pin mapping and drop checks on their own cases, each of which must fail
power-cases:
	@status=0
	expect_fail() {
	  local name=$$1
	  shift
	  if "$$@" > /dev/null; then
	    echo "$$name: pass, fail expected"
	    status=1
	  else
	    echo "$$name: fail, fail expected"
	  fi
	}
	expect_fail tests/cases/workload_pt_held.log \
	  python3 scripts/peak_window.py --min-share $(POWER_MIN_SHARE) tests/cases/workload_pt_held.log
	expect_fail tests/cases/saif_missing_net python3 scripts/saif_pins.py \
	  --netlist tests/cases/saif_missing_net/netlist.v --top $(TOP) --scope tb_tarnow_pse/dut \
	  tests/cases/saif_missing_net/nets.saif /dev/null
	case=tests/cases/ir_over_limit
	expect_fail $$case python3 scripts/ir_report.py --def $$case/layout.def --log $$case/grid.log \
	  --supply $(POWER_SUPPLY_typ) --limit $(POWER_IR_LIMIT) --scale 1 \
	  $(foreach net,VDD VSS,$(net)=$$case/$(net).voltage.csv,$$case/$(net).vsrc)
	exit $$status
