source [file join [file dirname [info script]] macro_clock.tcl]

# The lifetime current of the clk_core trunk is not checked wire by wire, so
# the trunk from the pin to the first buffer tier, and the long runs of the
# SRAM branch, are routed at twice the minimum width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clk_core
foreach column [dict keys $::macro_branches] {
  assign_ndr -ndr clock_trunk -net $column
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(PSE_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
