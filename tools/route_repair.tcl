# Sign-off extracts the slow corner at maximum RC, with resistance and
# capacitance each about 11% over the rules' nominal values, and found weak
# drivers on long routed nets that repair had passed on estimated wires. The
# routed design is extracted and repaired in a few rounds, each one routed
# and extracted again, with its late wire delays raised by 23% over what the
# constraints ask. Setup repair changes only cells of failing paths, because
# sizing every cell again on a routed block undid buffers that slew limits
# needed.
remove_fillers
set_timing_derate -late -net_delay 1.29
repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-few_cells -skip_buffer_removal} \
  -design_args {-slew_margin 10 -cap_margin 10} \
  -route_args $::all_args
set_timing_derate -late -net_delay 1.05
filler_placement $::env(FILL_CELLS)
check_placement
