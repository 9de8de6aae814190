# Decap and fill go in before detailed routing, so that the router sees the
# final rows and routes round the decap cells' Metal1 (placed after routing,
# they broke Metal1 spacing, M1.b). Every gap of four sites or more gets a
# decap cell, the largest that fits.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# repair on the extracted routed design, with the router's own command
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
