# clock tree, within the fanout limit of 8 that the cell library sets
export CTS_CLUSTER_SIZE = 8

# The tree is built of buffers. Left to choose, the builder took inverters on
# one netlist and the tree came 0.3 ns earlier than the buffer trees before
# it, which took the SRAMs' clock lead from the register paths out of them
# and left the sample banks' read paths short at global route.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export PRE_CTS_TCL = $(FLOW_DIR)/macro_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Timing is repaired in the post-tree hook, once the constraints have been
# read again with the port budgets counted from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PSE_FLOW_SDC = $(PROJECT_DIR)/constraints/tarnow_pse_flow.sdc
export HOLD_SLACK_MARGIN = 0.05

# Sign-off extracts the slow corner at maximum RC and found a register path
# 0.29 ns short that the flow's own extraction still met, so setup is
# repaired with a margin. Placement parasitics read paths into the macros
# over 1 ns kinder than the routed layout, so size-1 drivers on long wires
# stayed out of repair at 0.1 ns; 0.3 ns takes them in.
export SETUP_SLACK_MARGIN = 0.3
