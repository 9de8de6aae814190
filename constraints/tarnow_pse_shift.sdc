create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]

# scan shift: port resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports test_se]
# scan shift: memory BIST idle
set_case_analysis 0 [get_ports test_mbist_en]

# In scan the port resets reach every flop through the bypass, and the tester
# changes them only with the clocks stopped, so their bound is a quarter of
# the shift period rather than half a core period.
set async_bound 10.0

source constraints/tarnow_pse_common.sdc
