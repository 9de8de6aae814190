# The routed design is extracted and repaired in a few rounds, each one
# routed and extracted again. The flow's timing aims at sign-off's reading
# (set in floorplan.tcl), which extracts the slow corner at maximum RC. Setup
# repair changes only cells of failing paths, because sizing every cell again
# on a routed block undid buffers that slew limits needed. The setup margin
# of 0.4 ns covers the 0.2 to 0.3 ns by which the flow's routed timing reads
# below sign-off, so that paths under about +0.66 ns at sign-off are repaired.
# The slew and capacitance margins of 15% exceed the 1.12 by which sign-off
# scales the slow corner's capacitance; at 10% a size-1 buffer ended 0.3 fF
# over its 300 fF limit at sign-off. The hold margin of 0.07 ns keeps fast
# hold over +0.068 ns at sign-off: with 0.05 ns the routed repair left scan
# hops at +0.057 ns, which sign-off read as +0.066 ns.
remove_fillers

repair_routed_timing -setup_margin 0.4 -hold_margin 0.07 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-few_cells -skip_buffer_removal} \
  -design_args {-slew_margin 15 -cap_margin 15} \
  -route_args $::all_args
source [file join [file dirname $::env(REROUTE_TCL)] rail_moves.tcl]
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(REROUTE_TCL)
source $::env(TRUNK_WIDTH_TCL)
