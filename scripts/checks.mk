# the release build unless another is named, with no spare cell in use
CHECKS_BUILD ?= $(BUILD)
CHECKS_DESIGN ?= $(DESIGN_JSON)
CHECKS_SPARES_USED ?=
CHECKS_DIR := $(CHECKS_BUILD)/checks
CHECKS_THREADS := 4
CHECKS_TIMEOUT := 300
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/checks.mk

# models and views
CHECKS_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_TECH_LEF := $(CHECKS_KIT)/lef/sg13g2_tech.lef
CHECKS_LEFS := $(CHECKS_TECH_LEF) $(CHECKS_KIT)/lef/sg13g2_stdcell.lef \
  $(CHECKS_KIT)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(CHECKS_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CHECKS_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECKS_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
CHECKS_RTL = $(if $(wildcard $(CHECKS_DESIGN)),$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))'),$(CHECKS_DESIGN))
CHECKS_FAULTY_SRAM := tests/sram_stuck_bit.v
CHECKS_FAULT_MAP := 010008

# The latest layout database that holds the scan chains, routed once it
# exists, and the routed DEF of the sign-off run.
CHECKS_RESULTS := $(CHECKS_BUILD)/flow/results
CHECKS_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/, \
  6_final.odb 5_route.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))
CHECKS_NETLIST := $(CHECKS_DIR)/netlist.v
CHECKS_DEF ?= $(CHECKS_BUILD)/layout/final.def
CHECKS_PLACED_DEF ?= $(CHECKS_BUILD)/layout/placed.def

# supply current density and the clock trunk
EM_RUN ?= $(CHECKS_DIR)/signoff-ir
EM_CURRENTS ?= $(EM_RUN)/ir
EM_NETS := VDD VSS
EM_CURRENT_SCALE := 1.25
EM_DENSITY_SHARE := 0.6
EM_WORST := 10
TRUNK_PORT := clk_core
TRUNK_WIDTH_FACTOR := 2

# Given EM_COLUMNS, the worst wire and via over each macro column is also
# reported, judged up to EM_COLUMNS um around the macros. 140 um takes in the
# trunk pair beside the west and east columns, whose far edge lies 133 um from them.
EM_COLUMNS ?=
EM_COLUMN_HALO := 140
EM_COLUMN_AIM := 0.85

# A step writes its log, and one that fails or runs out of time adds a FAIL
# line, so the summary never counts it as passed.
checks_step = timeout $(CHECKS_TIMEOUT) $(2) > $(1) 2>&1 || echo "FAIL: ended with status $$?" >> $(1)

CHECKS := check-xprop check-scan check-bist-netlist check-latency-netlist check-axi-resets check-em check-trunk \
  check-spares check-unloaded check-table-reads

.PHONY: checks checks-netlist checks-cases $(CHECKS)

checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(( $(words $(CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# no control output unknown once each reset has acted, RTL
check-xprop:
	@mkdir -p $(CHECKS_DIR)
	$(call checks_step,$(CHECKS_DIR)/xprop.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_SRAM_MODELS) tests/sg13g2_slgcp_1.v $(CHECKS_RTL) tests/xprop_tb.sv,tb_xprop,))
	python3 scripts/check_summary.py $(CHECKS_DIR)/xprop.log

checks-netlist:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_NETLIST)
	if [ -z "$(CHECKS_DB)" ]; then \
	  echo "FAIL: no layout database in $(CHECKS_RESULTS)" > $(CHECKS_DIR)/netlist.log; \
	else \
	  $(call checks_step,$(CHECKS_DIR)/netlist.log,$(call CHECKS_WRITE_NETLIST,$(CHECKS_DB),$(CHECKS_NETLIST))); \
	  if [ -s $(CHECKS_NETLIST) ]; then \
	    echo "PASS: netlist written from $(CHECKS_DB)" >> $(CHECKS_DIR)/netlist.log; \
	  else \
	    echo "FAIL: no netlist from $(CHECKS_DB)" >> $(CHECKS_DIR)/netlist.log; \
	  fi; \
	fi
	echo DONE >> $(CHECKS_DIR)/netlist.log

# every chain traced in the netlist, then shifted with test_mode and test_se high
check-scan: checks-netlist
	@$(call checks_step,$(CHECKS_DIR)/scan-chains.log,python3 scripts/scan_chains.py $(CHECKS_NETLIST) $(CHECKS_DIR)/scan.plusargs)
	touch $(CHECKS_DIR)/scan.plusargs
	$(call checks_step,$(CHECKS_DIR)/scan-shift.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks, \
	  +test=scan $$(cat $(CHECKS_DIR)/scan.plusargs)))
	python3 scripts/check_summary.py $(CHECKS_DIR)/netlist.log $(CHECKS_DIR)/scan-chains.log $(CHECKS_DIR)/scan-shift.log

# memory BIST on the netlist from unknown, all-ones and random flops, and the
# fail map with two stuck bits on the RTL and on the netlist
check-bist-netlist: checks-netlist
	@$(call checks_step,$(CHECKS_DIR)/bist-netlist.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks,+test=bist))
	$(call checks_step,$(CHECKS_DIR)/bist-netlist-ones.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks, \
	  $(CHECKS_START_ONES) +test=bist))
	$(call checks_step,$(CHECKS_DIR)/bist-netlist-random.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks, \
	  $(CHECKS_START_RANDOM) +test=bist))
	$(call checks_step,$(CHECKS_DIR)/bist-faulty-rtl.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_FAULTY_SRAM) tests/sg13g2_slgcp_1.v $(CHECKS_RTL) tests/checks_tb.sv,tb_checks, \
	  +test=bist +fail_map=$(CHECKS_FAULT_MAP)))
	$(call checks_step,$(CHECKS_DIR)/bist-faulty-netlist.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_FAULTY_SRAM) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks, \
	  +test=bist +fail_map=$(CHECKS_FAULT_MAP)))
	python3 scripts/check_summary.py $(CHECKS_DIR)/netlist.log $(CHECKS_DIR)/bist-netlist.log \
	  $(CHECKS_DIR)/bist-netlist-ones.log $(CHECKS_DIR)/bist-netlist-random.log \
	  $(CHECKS_DIR)/bist-faulty-rtl.log $(CHECKS_DIR)/bist-faulty-netlist.log

# na and pt latencies on the netlist
check-latency-netlist: checks-netlist
	@$(call checks_step,$(CHECKS_DIR)/latency-netlist.log,$(call CHECKS_SIMULATE, \
	  $(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) tests/checks_tb.sv,tb_checks,+test=latency))
	python3 scripts/check_summary.py $(CHECKS_DIR)/netlist.log $(CHECKS_DIR)/latency-netlist.log

# no clk_axi flop with an asynchronous reset feeds the core, on the netlist
check-axi-resets: checks-netlist
	@python3 scripts/check_axi_resets.py $(CHECKS_NETLIST)

# supply current density of a grid analysis's currents, the sign-off run's
# unless EM_RUN names another, with the worst wires and vias of each rail
check-em:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/supply-shapes.tsv
	if [ -f $(CHECKS_DEF) ]; then \
	  $(call checks_step,$(CHECKS_DIR)/supply-shapes.log,$(call CHECKS_SUPPLY_SHAPES,$(CHECKS_DEF),$(CHECKS_DIR)/supply-shapes.tsv)); \
	else \
	  echo "no routed DEF at $(CHECKS_DEF)"; \
	fi
	python3 scripts/check_em.py --lef $(CHECKS_TECH_LEF) --shapes $(CHECKS_DIR)/supply-shapes.tsv \
	  --scale $(EM_CURRENT_SCALE) --share $(EM_DENSITY_SHARE) --worst $(EM_WORST) \
	  $(if $(EM_COLUMNS),--columns $(EM_COLUMNS) --aim $(EM_COLUMN_AIM)) \
	  $(foreach net,$(EM_NETS),$(EM_CURRENTS)/$(net).current.csv)

# width of the clock trunk in the routed DEF
check-trunk:
	@python3 scripts/check_trunk.py --lef $(CHECKS_TECH_LEF) --def $(CHECKS_DEF) \
	  --port $(TRUNK_PORT) --factor $(TRUNK_WIDTH_FACTOR)

# spare groups of the routed DEF, whole and untouched since placement, and
# unused but for the spares that a metal-only change lists
check-spares:
	@python3 scripts/spare_map.py $(CHECKS_DEF) --placed $(CHECKS_PLACED_DEF) --lef $(CHECKS_KIT)/lef/sg13g2_stdcell.lef \
	  $(if $(CHECKS_SPARES_USED),--used $(CHECKS_SPARES_USED))

# every cell output in the routed DEF drives a pin, by the kit's LEF pin directions
check-unloaded:
	@python3 scripts/check_unloaded.py $(addprefix --lef ,$(CHECKS_LEFS)) --def $(CHECKS_DEF)

# the current density, trunk, route, spare and unloaded-cell checks on their own cases,
# each of which must give the verdict that its name or its loop expects
checks-cases:
	@status=0; \
	for case in tests/cases/trunk_*.def; do \
	  verdict=pass; \
	  python3 scripts/check_trunk.py --lef $(CHECKS_TECH_LEF) --def $$case --port $(TRUNK_PORT) \
	    --factor $(TRUNK_WIDTH_FACTOR) > /dev/null || verdict=fail; \
	  case $$case in *min_width*) expected=fail ;; *) expected=pass ;; esac; \
	  echo "$$case: $$verdict, $$expected expected"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; \
	verdict=pass; \
	python3 scripts/check_em.py --lef $(CHECKS_TECH_LEF) --shapes tests/cases/em_over_limit/shapes.tsv \
	  --scale $(EM_CURRENT_SCALE) --share $(EM_DENSITY_SHARE) tests/cases/em_over_limit/VDD.current.csv > /dev/null || verdict=fail; \
	echo "tests/cases/em_over_limit: $$verdict, fail expected"; \
	[ $$verdict = fail ] || status=1; \
	verdict=pass; \
	python3 scripts/check_em.py --lef $(CHECKS_TECH_LEF) --shapes tests/cases/em_rail_pin/shapes.tsv \
	  --scale $(EM_CURRENT_SCALE) --share $(EM_DENSITY_SHARE) tests/cases/em_rail_pin/VDD.current.csv > /dev/null || verdict=fail; \
	echo "tests/cases/em_rail_pin: $$verdict, fail expected"; \
	[ $$verdict = fail ] || status=1; \
	for case in tests/cases/crossed_wire/*.def; do \
	  found=$$($(call CHECKS_CROSSED_WIRES,$$case) 2>&1 | sed -n 's/^crossed nets: //p'); \
	  case $$case in *crossed.def) expected=1 ;; *) expected=0 ;; esac; \
	  echo "$$case: $${found:-no answer} crossed nets, $$expected expected"; \
	  [ "$$found" = $$expected ] || status=1; \
	done; \
	for case in tests/cases/spares/intact.def tests/cases/spares/moved.def tests/cases/spares/output_used.def; do \
	  verdict=pass; \
	  python3 scripts/spare_map.py $$case --placed tests/cases/spares/placed.def \
	    --lef $(CHECKS_KIT)/lef/sg13g2_stdcell.lef > /dev/null || verdict=fail; \
	  case $$case in *intact.def) expected=pass ;; *) expected=fail ;; esac; \
	  echo "$$case: $$verdict, $$expected expected"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; \
	for list in tests/cases/spares/listed_all.used tests/cases/spares/flop_not_listed.used; do \
	  verdict=pass; \
	  python3 scripts/spare_map.py tests/cases/spares/output_used.def --placed tests/cases/spares/placed.def \
	    --lef $(CHECKS_KIT)/lef/sg13g2_stdcell.lef --used $$list > /dev/null || verdict=fail; \
	  case $$list in *listed_all.used) expected=pass ;; *) expected=fail ;; esac; \
	  echo "tests/cases/spares/output_used.def with $$list: $$verdict, $$expected expected"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; \
	verdict=pass; \
	python3 scripts/check_route.py --work tests/cases/route_violations > /dev/null || verdict=fail; \
	echo "tests/cases/route_violations: $$verdict, fail expected"; \
	[ $$verdict = fail ] || status=1; \
	for case in tests/cases/unloaded/*.def; do \
	  verdict=pass; \
	  found=$$(python3 scripts/check_unloaded.py $(addprefix --lef ,$(CHECKS_LEFS)) --def $$case | \
	    sed -n 's/^\([0-9]*\) cells with an open output.*/\1/p') || verdict=fail; \
	  case $$case in *open_outputs.def) expected=fail; cells=5 ;; *) expected=pass; cells=0 ;; esac; \
	  echo "$$case: $$verdict with $${found:-no count of} open cells, $$expected with $$cells expected"; \
	  [ $$verdict = $$expected ] && [ "$$found" = $$cells ] || status=1; \
	done; \
	exit $$status
