include tools/views.mk

# The routed database that sign-off judged, and the DEF and GDS it read. A
# saved copy of a layout keeps the DEF and GDS in its own layout folder.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_LAYOUT ?= $(firstword $(wildcard $(VIEWS_RESULTS)/layout) $(LAYOUT_DIR))
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_THREADS := 4

VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_LAYOUT)/final.def
VIEWS_GDS_IN = $(VIEWS_LAYOUT)/final.gds

# kit views
VIEWS_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_TECH_LEF = $(VIEWS_KIT)/lef/sg13g2_tech.lef
VIEWS_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEWS_LEFS = $(VIEWS_TECH_LEF) $(VIEWS_KIT)/lef/sg13g2_stdcell.lef $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_KIT)/lef/$(sram).lef)
VIEWS_LAYER_PROPERTIES = $(VIEWS_KIT)/sg13g2.lyp
VIEWS_RC_RULES = $(VIEWS_KIT)/IHP_rcx_patterns.rules
VIEWS_PHYSICAL_CELLS := sg13g2_fill_* sg13g2_decap_*

# Corners as sign-off names them. The SRAMs have no fast view at -40 C, so
# that corner takes their -55 C view, as sign-off does. Sign-off extracts
# once and scales the capacitance of its slow and fast parasitics by 1.12 and
# 0.88 (the C_UNIT of its SPEF), and so do the views.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
views_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
views_corner_libs = $(VIEWS_KIT)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_DIR)/libs/$(sram)_$(call views_sram_corner,$(1)).lib)
VIEWS_CAP_SCALE_slow_1p08V_125C := 1.12
VIEWS_CAP_SCALE_typ_1p20V_25C := 1
VIEWS_CAP_SCALE_fast_1p32V_m40C := 0.88

# constraints
VIEWS_MODES := func shift mbist
VIEWS_MODEL_MODE := func
VIEWS_SDC_CORNER := slow_1p08V_125C

# port timing of the Liberty models against the block with sign-off's parasitics
VIEWS_TOLERANCE_NS := 0.020
VIEWS_ASYNC_INPUTS := rst_core_n rst_axi_n rst_fab_n test_mbist_en

# In func the BIST request's first synchronizer stage is bounded by
# set_max_delay alone, which check_setup counts as unconstrained.
VIEWS_BOUNDED_ENDPOINTS := u_mbist_sync.stage1*

# LEF abstract
VIEWS_ROUTED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_SUPPLIES := VDD:POWER VSS:GROUND
VIEWS_TAPS := 5
VIEWS_TAP_LAYER := TopMetal1

VIEWS_LIBERTY_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(TOP)_$(corner).lib)
VIEWS_SPEF_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(TOP)_$(corner).spef)
VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(TOP)_$(mode).sdc)
VIEWS_LAYOUT_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v
VIEWS_ALL = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_LAYOUT_FILES) $(VIEWS_SPEF_FILES) $(VIEWS_LIBERTY_FILES) $(VIEWS_SDC_FILES)
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_MODEL_SDC = $(VIEWS_DIR)/sdc/model/$(TOP)_$(VIEWS_MODEL_MODE).sdc

VIEWS_CHECKS := views-check-abstract views-check-liberty views-check-netlist views-check-spef views-check-sdc

.PHONY: views views-check views-cases $(VIEWS_CHECKS)

views: $(VIEWS_ALL)
	@ls -l $(VIEWS_ALL)

# the inputs must exist, or make would only say that it has no rule for them
$(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS_IN):
	@echo "no routed layout at $@: build it with make gds, or give VIEWS_RESULTS"
	exit 1

# Run-time copies of the SRAM views with the A_DOUT limit in the library's
# unit. The views keep sign-off's 64 fF, not the flow's margin under it.
VIEWS_SRAM_LIB_FIX = $(subst "0.058","0.064",$(SRAM_LIB_FIX))

$(VIEWS_DIR)/libs/.done:
	mkdir -p $(@D)
	for sram in $(VIEWS_SRAMS); do
	  for corner in $(foreach corner,$(VIEWS_CORNERS),$(call views_sram_corner,$(corner))); do
	    $(VIEWS_SRAM_LIB_FIX) $(VIEWS_KIT)/lib/$${sram}_$$corner.lib > $(@D)/$${sram}_$$corner.lib
	    grep -q 'max_capacitance : "0.064"' $(@D)/$${sram}_$$corner.lib
	  done
	done
	touch $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS_IN)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT_FILES) &: $(VIEWS_DB) scripts/views/write_layout.tcl tools/views.mk tools/views_session.tcl
	mkdir -p $(VIEWS_DIR)/logs
	env VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(TOP).pg.v VIEWS_PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)" \
	  $(VIEWS_LAYOUT_TOOL) scripts/views/write_layout.tcl > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }

# parasitics, extracted once from the DEF that sign-off read
$(VIEWS_DIR)/spef/$(TOP).nominal.spef: $(VIEWS_DEF) scripts/views/extract.tcl
	mkdir -p $(@D) $(VIEWS_DIR)/logs
	env VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_SPEF=$@ \
	  openroad -threads $(VIEWS_THREADS) -no_splash -exit scripts/views/extract.tcl \
	  > $(VIEWS_DIR)/logs/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }

$(VIEWS_DIR)/spef/$(TOP)_%.spef: $(VIEWS_DIR)/spef/$(TOP).nominal.spef
	test -n "$(VIEWS_CAP_SCALE_$*)"
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_SCALE_$*) PF/' $< > $@
	grep -m1 -q '^\*C_UNIT $(VIEWS_CAP_SCALE_$*) PF$$' $@

# constraints of the models: the mode's files without their driving cells
$(VIEWS_MODEL_SDC): constraints/$(TOP)_$(VIEWS_MODEL_MODE).sdc constraints/$(TOP)_common.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' constraints/$(TOP)_common.sdc > $(@D)/$(TOP)_common.sdc
	test $$(diff constraints/$(TOP)_common.sdc $(@D)/$(TOP)_common.sdc | grep -c '^<') -eq 2
	sed 's|constraints/$(TOP)_common.sdc|$(abspath $(@D))/$(TOP)_common.sdc|' $< > $@
	grep -q '$(abspath $(@D))/$(TOP)_common.sdc' $@

# Liberty, one session for each corner with only that corner's libraries
$(VIEWS_DIR)/lib/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/spef/$(TOP)_%.spef $(VIEWS_MODEL_SDC) \
  $(VIEWS_DIR)/libs/.done scripts/views/write_timing_model.tcl tools/views.mk tools/views_session.tcl
	mkdir -p $(@D) $(VIEWS_DIR)/logs
	env VIEWS_LIBS="$(call views_corner_libs,$*)" VIEWS_DB=$(abspath $(VIEWS_DB)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/$(TOP)_$*.spef) VIEWS_ROOT=$(CURDIR) \
	  VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_LIBRARY=$(TOP)_$* VIEWS_LIBERTY=$(abspath $@) \
	  $(VIEWS_LAYOUT_TOOL) scripts/views/write_timing_model.tcl > $(VIEWS_DIR)/logs/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/liberty_$*.log; exit 1; }

# SDC of each mode for the chip, with the budgets against this layout's registers
$(VIEWS_DIR)/sdc/$(TOP)_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/spef/$(TOP)_$(VIEWS_SDC_CORNER).spef \
  constraints/$(TOP)_%.sdc constraints/$(TOP)_common.sdc $(VIEWS_DIR)/libs/.done \
  scripts/views/write_sdc.tcl tools/views.mk tools/views_session.tcl
	mkdir -p $(@D) $(VIEWS_DIR)/logs
	env VIEWS_LIBS="$(call views_corner_libs,$(VIEWS_SDC_CORNER))" VIEWS_DB=$(abspath $(VIEWS_DB)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/spef/$(TOP)_$(VIEWS_SDC_CORNER).spef) VIEWS_ROOT=$(CURDIR) \
	  VIEWS_SDC=constraints/$(TOP)_$*.sdc VIEWS_OUT=$(abspath $@) \
	  $(VIEWS_LAYOUT_TOOL) scripts/views/write_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }
	! grep -n 'signoff\|source ' $@

# read-back of every view; each check prints its verdict, and one that cannot
# run fails
views-check:
	@failed=0
	for check in $(VIEWS_CHECKS); do
	  echo "=== $$check"
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1))
	done
	echo "views-check: $$(( $(words $(VIEWS_CHECKS)) - failed )) passed, $$failed failed"
	[ $$failed -eq 0 ]

# $(1): LEF, $(2): GDS, $(3): folder
define VIEWS_CHECK_ABSTRACT
mkdir -p $(3)
env VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(1) VIEWS_TOP=$(TOP) VIEWS_OUT=$(3)/abstract.tsv \
  openroad -no_splash -exit scripts/views/abstract_shapes.tcl > $(3)/abstract_read.log 2>&1 \
  || { tail -5 $(3)/abstract_read.log; exit 1; }
test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module"; exit 1; }
$(PYTHON_EXE) scripts/views/check_abstract.py --shapes $(3)/abstract.tsv --gds $(2) \
  --layers $(VIEWS_LAYER_PROPERTIES) --top $(TOP) --routed $(VIEWS_ROUTED_LAYERS) \
  --supplies $(VIEWS_SUPPLIES) --taps $(VIEWS_TAPS) --tap-layer $(VIEWS_TAP_LAYER)
endef

views-check-abstract: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds
	@$(call VIEWS_CHECK_ABSTRACT,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP).gds,$(VIEWS_CHECK_DIR)/abstract)

# $(1): Liberty, $(2): folder; the model read in sta, in a top module of its own
define VIEWS_MODEL_TIMING
mkdir -p $(2)
python3 scripts/views/liberty_ports.py $(1) --ports $(2)/ports.tsv --wrapper $(2)/model_top.v
env VIEWS_LIBS=$(1) VIEWS_NETLIST=$(2)/model_top.v VIEWS_TOP=views_top VIEWS_ROOT=$(CURDIR) \
  VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_PORTS=$(2)/ports.tsv VIEWS_OUT=$(2)/model.tsv \
  VIEWS_ASYNC_INPUTS="$(VIEWS_ASYNC_INPUTS)" \
  sta -no_splash -exit scripts/views/port_timing.tcl > $(2)/model.log 2>&1 || { tail -5 $(2)/model.log; exit 1; }
endef

# $(1): corner, $(2): folder; the block with sign-off's parasitics of the corner
define VIEWS_BLOCK_TIMING
test -f $(VIEWS_SIGNOFF)/parasitics/$(1).spef || { echo "no sign-off parasitics at $(VIEWS_SIGNOFF)/parasitics/$(1).spef"; exit 1; }
env VIEWS_LIBS="$(call views_corner_libs,$(1))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) \
  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(1).spef VIEWS_ROOT=$(CURDIR) \
  VIEWS_SDC=$(abspath $(VIEWS_MODEL_SDC)) VIEWS_PORTS=$(2)/ports.tsv VIEWS_OUT=$(2)/block.tsv \
  VIEWS_ASYNC_INPUTS="$(VIEWS_ASYNC_INPUTS)" \
  sta -no_splash -exit scripts/views/port_timing.tcl > $(2)/block.log 2>&1 || { tail -5 $(2)/block.log; exit 1; }
endef

# $(1): corner, $(2): folder
define VIEWS_COMPARE_PORTS
python3 scripts/views/compare_ports.py --block $(2)/block.tsv --model $(2)/model.tsv --corner $(1) \
  --tolerance $(VIEWS_TOLERANCE_NS) --unchecked $(VIEWS_ASYNC_INPUTS) --table $(2)/ports_table.tsv
endef

views-check-liberty:
	@status=0
	for corner in $(VIEWS_CORNERS); do
	  $(MAKE) --no-print-directory views-check-liberty-$$corner || status=1
	done
	exit $$status

views-check-liberty-%: $(VIEWS_DIR)/lib/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP).v $(VIEWS_MODEL_SDC) $(VIEWS_DIR)/libs/.done
	@rm -rf $(VIEWS_CHECK_DIR)/liberty/$*
	$(call VIEWS_MODEL_TIMING,$<,$(VIEWS_CHECK_DIR)/liberty/$*)
	$(call VIEWS_BLOCK_TIMING,$*,$(VIEWS_CHECK_DIR)/liberty/$*)
	$(call VIEWS_COMPARE_PORTS,$*,$(VIEWS_CHECK_DIR)/liberty/$*)

# $(1): netlist, $(2): netlist with supplies, $(3): folder
define VIEWS_CHECK_NETLIST
mkdir -p $(3)
yosys -q -p "read_verilog $(1); tee -o $(3)/netlist.stat stat" > $(3)/yosys.log 2>&1 || { tail -5 $(3)/yosys.log; exit 1; }
yosys -q -p "read_verilog $(2); tee -o $(3)/pg_netlist.stat stat" > $(3)/yosys_pg.log 2>&1 || { tail -5 $(3)/yosys_pg.log; exit 1; }
python3 scripts/views/check_netlist.py --def $(VIEWS_DEF) --physical $(VIEWS_PHYSICAL_CELLS) \
  --netlist $(3)/netlist.stat --pg-netlist $(3)/pg_netlist.stat
endef

views-check-netlist: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v $(VIEWS_DEF)
	@$(call VIEWS_CHECK_NETLIST,$(VIEWS_DIR)/$(TOP).v,$(VIEWS_DIR)/$(TOP).pg.v,$(VIEWS_CHECK_DIR)/netlist)

# $(1): SPEF, $(2): corner, $(3): log
define VIEWS_CHECK_ANNOTATION
mkdir -p $(dir $(3))
env VIEWS_LIBS="$(call views_corner_libs,$(2))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) VIEWS_SPEF=$(1) \
  sta -no_splash -exit scripts/views/spef_annotation.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }
python3 scripts/views/check_log.py --spef $(3)
endef

views-check-spef:
	@status=0
	for corner in $(VIEWS_CORNERS); do
	  $(MAKE) --no-print-directory views-check-spef-$$corner || status=1
	done
	exit $$status

# The views are extracted as sign-off extracts, so apart from the date their
# SPEF must equal those of the sign-off run.
views-check-spef-%: $(VIEWS_DIR)/spef/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/libs/.done
	@$(call VIEWS_CHECK_ANNOTATION,$<,$*,$(VIEWS_CHECK_DIR)/spef/$*.log)
	signoff_spef=$(VIEWS_SIGNOFF)/parasitics/$*.spef
	test -f $$signoff_spef || { echo "FAIL: no sign-off parasitics at $$signoff_spef"; exit 1; }
	if cmp -s <(grep -v '^\*DATE ' $<) <(grep -v '^\*DATE ' $$signoff_spef); then
	  echo "$<: equal to $$signoff_spef apart from the date"
	else
	  echo "FAIL: $< differs from $$signoff_spef"
	  exit 1
	fi

# $(1): SDC, $(2): log
define VIEWS_CHECK_SDC
mkdir -p $(dir $(2))
env VIEWS_LIBS="$(call views_corner_libs,$(VIEWS_SDC_CORNER))" VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_TOP=$(TOP) \
  VIEWS_SDC=$(1) sta -no_splash -exit scripts/views/sdc_read.tcl > $(2) 2>&1 || { tail -5 $(2); exit 1; }
python3 scripts/views/check_log.py --sdc $(2) --accepted $(VIEWS_ASYNC_INPUTS) --bounded '$(VIEWS_BOUNDED_ENDPOINTS)'
endef

views-check-sdc: $(VIEWS_SDC_FILES) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/libs/.done
	@status=0
	for mode in $(VIEWS_MODES); do
	  ( $(call VIEWS_CHECK_SDC,$(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc,$(VIEWS_CHECK_DIR)/sdc/$$mode.log) ) || status=1
	done
	exit $$status

# Each check is run on a copy of its view with one fault from
# tests/cases/views/faults.py, and must fail with the named pin, net, cell or
# port in its message.
VIEWS_CASES_DIR = $(VIEWS_DIR)/cases

views-cases: $(VIEWS_ALL) $(VIEWS_MODEL_SDC)
	@rm -rf $(VIEWS_CASES_DIR)
	mkdir -p $(VIEWS_CASES_DIR)
	status=0
	judge() {
	  local name=$$1 expected=$$2 log=$$3 result=$$4
	  if [ $$result -ne 0 ] && grep -qF -- "$$expected" $$log; then
	    echo "$$name: fail, fail expected ($$(grep -m1 -F -- "$$expected" $$log))"
	  else
	    echo "$$name: exit $$result without '$$expected', a failure on it expected (log $$log)"
	    status=1
	  fi
	}
	fault() {
	  python3 tests/cases/views/faults.py "$$@" > /dev/null
	}

	case=$(VIEWS_CASES_DIR)/moved_pin
	fault move_pin clk_core $(VIEWS_DIR)/$(TOP).lef $$case.lef
	result=0
	( $(call VIEWS_CHECK_ABSTRACT,$$case.lef,$(VIEWS_DIR)/$(TOP).gds,$$case) ) > $$case.log 2>&1 || result=$$?
	judge "abstract with clk_core one track east" "pin clk_core on Metal4" $$case.log $$result

	case=$(VIEWS_CASES_DIR)/late_setup
	fault shift_setup 'smp_data[0]' $(VIEWS_DIR)/lib/$(TOP)_$(VIEWS_SDC_CORNER).lib $$case.lib
	result=0
	( $(call VIEWS_MODEL_TIMING,$$case.lib,$$case)
	  $(call VIEWS_BLOCK_TIMING,$(VIEWS_SDC_CORNER),$$case)
	  $(call VIEWS_COMPARE_PORTS,$(VIEWS_SDC_CORNER),$$case) ) > $$case.log 2>&1 || result=$$?
	judge "Liberty with the setup of smp_data[0] 50 ps late" "smp_data[0] setup" $$case.log $$result

	case=$(VIEWS_CASES_DIR)/dropped_cell
	fault drop_cell sg13g2_antennanp $(VIEWS_DIR)/$(TOP).v $$case.v
	result=0
	( $(call VIEWS_CHECK_NETLIST,$$case.v,$(VIEWS_DIR)/$(TOP).pg.v,$$case) ) > $$case.log 2>&1 || result=$$?
	judge "netlist without one antenna cell" "netlist: " $$case.log $$result

	case=$(VIEWS_CASES_DIR)/dropped_net
	fault drop_net 'smp_data[0]' $(VIEWS_DIR)/spef/$(TOP)_$(VIEWS_SDC_CORNER).spef $$case.spef
	result=0
	( $(call VIEWS_CHECK_ANNOTATION,$$case.spef,$(VIEWS_SDC_CORNER),$$case/annotation.log) ) > $$case.log 2>&1 || result=$$?
	judge "SPEF without the net smp_data[0]" "smp_data[0] drives loads" $$case.log $$result

	case=$(VIEWS_CASES_DIR)/renamed_port
	fault rename_port 'na_valid' $(VIEWS_DIR)/sdc/$(TOP)_func.sdc $$case.sdc
	result=0
	( $(call VIEWS_CHECK_SDC,$$case.sdc,$$case/read.log) ) > $$case.log 2>&1 || result=$$?
	judge "func SDC with na_valid renamed" "na_valid_x" $$case.log $$result

	exit $$status
