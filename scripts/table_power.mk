# Accesses of the SRAM macros in the peak window of the workload run, on the
# RTL of design.json unless a netlist is named
TABLE_READS_NETLIST ?=
TABLE_READS_DIR ?= $(BUILD)/table_reads$(if $(TABLE_READS_NETLIST),-netlist)
TABLE_READS_THREADS := 4
TABLE_READS_SCOPE := tb_tarnow_pse.dut
TABLE_READS_BENCH_INCLUDES = $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("inc", [])))')
TABLE_READS_SOURCES := $(if $(TABLE_READS_NETLIST),$(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) $(TABLE_READS_NETLIST), \
  $(POWER_SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES))
TABLE_READS_LIBERTY := $(foreach size,256x64 512x64,$(KIT_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(POWER_SRAMS_typ).lib)

include tools/table_reads.mk

.PHONY: table-reads check-table-reads

table-reads: $(TABLE_READS_DIR)/table_reads.rpt

$(TABLE_READS_DIR)/table_reads.rpt: $(TABLE_READS_SOURCES) $(POWER_BENCH) $(DESIGN_JSON) scripts/table_reads.py
	rm -rf $(TABLE_READS_DIR)
	mkdir -p $(TABLE_READS_DIR)
	python3 scripts/table_reads.py probe --scope $(TABLE_READS_SCOPE) $(if $(TABLE_READS_NETLIST),--escaped) \
	  --dump $(TABLE_READS_DIR)/macro_pins.vcd --out $(TABLE_READS_DIR)/macro_pins_probe.sv

	# the first run gives the window, the second dumps the macro pins over it
	$(call TABLE_READS_SIMULATE,$(TABLE_READS_SOURCES),) > $(TABLE_READS_DIR)/workload.log 2>&1 || \
	  { status=$$?; tail -5 $(TABLE_READS_DIR)/workload.log; echo "FAIL: the workload run ended with status $$status"; exit 1; }
	start=$$(sed -n 's/^FIGURE peak_start_ns //p' $(TABLE_READS_DIR)/workload.log)
	end=$$(sed -n 's/^FIGURE peak_end_ns //p' $(TABLE_READS_DIR)/workload.log)
	if ! grep -qx 'BENCH PASS' $(TABLE_READS_DIR)/workload.log || [ -z "$$start" ] || [ -z "$$end" ]; then
	  echo "FAIL: the workload run did not pass or gave no peak window"
	  exit 1
	fi
	$(call TABLE_READS_SIMULATE,$(TABLE_READS_SOURCES), \
	  $(TABLE_READS_DIR)/macro_pins_probe.sv $(call TABLE_READS_PROBE,$$start,$$end)) \
	  > $(TABLE_READS_DIR)/window.log 2>&1 || \
	  { status=$$?; tail -5 $(TABLE_READS_DIR)/window.log; echo "FAIL: the dumping run ended with status $$status"; exit 1; }

	python3 scripts/table_reads.py count --log $(TABLE_READS_DIR)/window.log --dump $(TABLE_READS_DIR)/macro_pins.vcd \
	  --scope $(TABLE_READS_SCOPE) --from-ns $$start --to-ns $$end --period-ns $(POWER_PERIOD_NS) \
	  --table-liberty $(word 1,$(TABLE_READS_LIBERTY)) --bank-liberty $(word 2,$(TABLE_READS_LIBERTY)) \
	  --counts $(TABLE_READS_DIR)/counts.tsv --report $@.new
	mv $@.new $@

# fails while table copy 0 reads the row that its pins already hold
check-table-reads: $(TABLE_READS_DIR)/table_reads.rpt
	python3 scripts/table_reads.py check $(TABLE_READS_DIR)/counts.tsv --group "table copy 0" --limit $(TABLE_REPEAT_LIMIT)

# Power by unit and by kind, and the table copies' enable and address slack,
# from a sign-off run, the release build's own unless another is named
POWER_BASELINE_RUN ?= $(SIGNOFF_OUT)
POWER_BASELINE_DIR ?= $(BUILD)/power_baseline
TABLE_SLACK_CORNER := slow_1p08V_125C
TABLE_SLACK_MARGIN := 0.660

.PHONY: power-groups table-slack

power-groups:
	mkdir -p $(POWER_BASELINE_DIR)
	python3 scripts/power_groups.py $(POWER_BASELINE_RUN) $(addprefix --lef ,$(STDCELL_LEF) $(SRAM_LEFS)) \
	  --report $(POWER_BASELINE_DIR)/power_groups.rpt

table-slack:
	mkdir -p $(POWER_BASELINE_DIR)
	env TABLE_SLACK_LIBS="$(SLOW_LIBS)" TABLE_SLACK_ODB=$(POWER_BASELINE_RUN)/layout/final.odb \
	  TABLE_SLACK_SPEF=$(POWER_BASELINE_RUN)/parasitics/$(TABLE_SLACK_CORNER).spef \
	  TABLE_SLACK_SDC=constraints/$(TOP)_func.sdc TABLE_SLACK_OUT=$(POWER_BASELINE_DIR)/table_pins.tsv \
	  openroad -no_splash -no_init -threads 4 -exit scripts/table_slack.tcl > $(POWER_BASELINE_DIR)/table_slack.log 2>&1 || \
	  { tail -5 $(POWER_BASELINE_DIR)/table_slack.log; exit 1; }
	python3 scripts/table_slack.py --sta $(POWER_BASELINE_RUN)/timing/func/$(TABLE_SLACK_CORNER)/sta.tsv \
	  --session $(POWER_BASELINE_DIR)/table_pins.tsv --margin $(TABLE_SLACK_MARGIN) \
	  --report $(POWER_BASELINE_DIR)/table_slack.rpt

# The grid analysis again with each macro at its power from the counted
# accesses (power-ir-counted), or with every table macro read on every valid
# pixel (power-ir-every-read). The counts use the typical Liberty, so the grid
# is solved at the typical corner.
POWER_COUNTS ?= $(TABLE_READS_DIR)/counts.tsv
POWER_COUNTED := counted every-read
POWER_COUNT_COLUMN_counted := counted_w
POWER_COUNT_COLUMN_every-read := all_reads_w
POWER_WORKLOAD_IR_LIMIT := 1.2

.PHONY: $(addprefix power-ir-,$(POWER_COUNTED))

$(TABLE_READS_DIR)/counts.tsv: $(TABLE_READS_DIR)/table_reads.rpt

$(addprefix power-ir-,$(POWER_COUNTED)): power-ir-%: $(POWER_DIR)/ir-%/ir.rpt
	mkdir -p $(POWER_DIR)/ir-$*/em
	$(MAKE) --no-print-directory check-em EM_CURRENTS=$(POWER_DIR)/ir-$* CHECKS_DIR=$(POWER_DIR)/ir-$*/em \
	  CHECKS_DEF=$(POWER_DEF) EM_CURRENT_SCALE=$(POWER_SCALE) EM_COLUMNS=$(EM_COLUMN_HALO) 2>&1 | tee $(POWER_DIR)/ir-$*/em/em.rpt

$(foreach name,$(POWER_COUNTED),$(POWER_DIR)/ir-$(name)/ir.rpt): $(POWER_DIR)/ir-%/ir.rpt: $(POWER_COUNTS) $(POWER_SAIF) \
  $(POWER_DEF) $(call power_spef,typ) scripts/power_grid.tcl scripts/ir_report.py
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call POWER_OPENROAD,typ,POWER_DEF=$(POWER_DEF) POWER_IR_DIR=$(@D) POWER_SUPPLY=$(POWER_SUPPLY_typ) \
	  POWER_TAPS=$(POWER_TAPS) POWER_MACRO_COUNTS=$(POWER_COUNTS) POWER_MACRO_COLUMN=$(POWER_COUNT_COLUMN_$*)) \
	  scripts/power_grid.tcl > $(@D)/grid.log 2>&1 || { tail -20 $(@D)/grid.log; exit 1; }
	for net in VDD VSS; do
	  if [ -s $(@D)/$$net.errors ]; then
	    echo "FAIL: the grid analysis of $$net reported errors in $(@D)/$$net.errors"
	    exit 1
	  fi
	done
	grep "^macros: \|^power drawn \|^solver's total: " $(@D)/grid.log
	drawn=$$(sed -n "s/^power drawn with the macros at their counted power: \([^ ]*\) W, .*/\1/p" $(@D)/grid.log)
	total=$$(sed -n "s/^solver's total: \([^ ]*\) W$$/\1/p" $(@D)/grid.log)
	status=0
	python3 scripts/ir_report.py --def $(POWER_DEF) --log $(@D)/grid.log --supply $(POWER_SUPPLY_typ) \
	  --limit $(POWER_WORKLOAD_IR_LIMIT) --scale 1 --drawn $$drawn --solver-total $$total \
	  $(foreach net,VDD VSS,$(net)=$(@D)/$(net).voltage.csv,$(@D)/$(net).vsrc) > $@.new || status=1
	python3 scripts/ir_report.py --def $(POWER_DEF) --log $(@D)/grid.log --supply $(POWER_SUPPLY_typ) \
	  --limit $(POWER_IR_LIMIT) --scale $(POWER_SCALE) --drawn $$drawn --solver-total $$total --picture $(@D)/drop_map.png \
	  $(foreach net,VDD VSS,$(net)=$(@D)/$(net).voltage.csv,$(@D)/$(net).vsrc) >> $@.new || status=1
	cat $@.new
	[ $$status -eq 0 ]
	mv $@.new $@
