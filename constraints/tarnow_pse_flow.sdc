create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

source constraints/tarnow_pse_common.sdc

# Implementation leaves the test controls free, so that the shift paths and the
# reset bypass are built and repaired at the functional periods. They are
# static in every mode and reach all three domains, so they are bounded like
# the resets rather than timed against one clock.
set test_controls [get_ports {test_mode test_se test_mbist_en}]
set_input_delay {*}$core_outside 0.0 $test_controls
set_max_delay $async_bound -ignore_clock_latency -from $test_controls
# static in every mode, so hold from these ports does not apply
set_false_path -hold -from $test_controls
