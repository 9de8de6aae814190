FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = tarnow_pse
export DESIGN_NICKNAME = tarnow_pse
export PLATFORM = ihp-sg13g2

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tarnow_pse.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tarnow_pse_flow.sdc

# SRAM macros
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/gds/$(m).gds)
# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a library whose
# unit is 1 pF, a limit that no load meets, so repair gave up on those pins and
# left 380 fF on some. The flow reads run-time copies with 0.058 pF, 10% under
# the end of the pin's own load table (0.064 pF), which the project's Makefile
# writes. Sign-off holds A_DOUT to 64 fF, and with the limit at 0.064 pF one
# such pin ended at 65.3 fF there, because the flow extracts about 10% less
# wire capacitance than sign-off's slow corner. The copies
# also limit the SRAM inputs' edges to 0.45 ns at the slow corner, in place
# of 0.5952 ns, because the fast view allows only 0.38 ns, which repair at the
# slow corner does not see: two address inputs ended 1.3 ps over it.
SRAM_LIB_DIR = $(PROJECT_DIR)/build/libs
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan, outline as derived in the Floorplan chapter
export DIE_AREA = 0 0 2923.2 1948.8
export CORE_AREA = 9.6 11.34 2913.6 1935.36
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/tools/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/blockages.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_taps.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree, routing and finishing
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/routing.mk
include $(FLOW_DIR)/detail_route.mk
export REROUTE_TCL = $(FLOW_DIR)/reroute.tcl
export TRUNK_WIDTH_TCL = $(FLOW_DIR)/trunk_width.tcl
