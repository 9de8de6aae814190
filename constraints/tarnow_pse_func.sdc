create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# functional mode: scan reset bypass off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports test_se]
source constraints/tarnow_pse_common.sdc

# The BIST request may rise at any time in functional mode and is taken
# through a two-flop synchronizer, so only its delay from the port is bounded.
set bist_request [get_ports test_mbist_en]
set_max_delay $async_bound -ignore_clock_latency -from $bist_request
# synchronized, so hold at the first stage does not apply
set_false_path -hold -from $bist_request
