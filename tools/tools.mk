GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr

SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_TOOL_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# synthesis
SYNTH_DONT_USE := sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp

# $(1): output folder, $(2): file list, $(3): parameter overrides
define SYNTHESIZE
SYNTH_TOP=$(TOP) SYNTH_OUT=$(1)/$(TOP) SYNTH_THREADS=$(THREADS) \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES=$(2) \
SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
SYNTH_PARAMETERS="$(3)" SYNTH_RESETS="$(RESET_PORTS)" SYNTH_SDC=$(FLOW_SDC) \
$(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl
endef

# $(1): netlist
define COUNT_CELLS
$(GATESYN) counts --top $(TOP) --lib $(firstword $(SLOW_LIBS)) \
  $(foreach lib,$(wordlist 2,9,$(SLOW_LIBS)),--macro-lib $(lib)) $(1)
endef

# placement and routing, through OpenROAD-flow-scripts
FLOW_TOOL_VARS := OPENROAD_EXE=$(LAYPNR)

# Messages that the continuous integration run refuses: unconstrained
# endpoints, names in the constraints that match nothing, illegal placement,
# and supply pins left off the grid. The reset ports have no input delay by
# design (they are bounded by set_max_delay), so that warning is not among them.
SYNTH_LOG_ERRORS := -e 'SDC-002\] constraints/'
FLOW_LOG_ERRORS := \
  -e 'unconstrained endpoints' \
  -e 'STA-[0-9]*\] .* not found' \
  -e 'does nothing: one of its lists is empty' \
  -e 'Placement violations [^ .]' \
  -e '\[ERROR ' -e '\[CRITICAL ' \
  -e 'PDN-0189' -e 'not connected to any net'
