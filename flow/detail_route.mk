# Fill goes in before detailed routing, so that the router sees the final
# rows. Decap cells break Metal1 spacing (M1.b), so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl

# repair on the extracted routed design, with the router's own command
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
