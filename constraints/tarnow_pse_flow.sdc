create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

source constraints/tarnow_pse_common.sdc

# The reset bypass serves scan only, where the clocks run at 40 ns. Timed at
# the functional periods it would tie every reset port to every flop, so the
# implementation holds test_mode at 0 as the func and mbist modes do.
set_case_analysis 0 [get_ports test_mode]

# Implementation leaves the scan enable and the BIST request free, so that the
# shift paths are built and repaired at the functional periods. They are
# static in every mode and reach all three domains, so they are bounded rather
# than timed against one clock. They change only with the 40 ns test clocks
# running, so they get the 10 ns bound of the shift mode's resets. At the 4 ns
# of the functional resets, the scan enable tree to 8,200 flops missed by
# 0.8 ns and took repair away from the register paths.
set test_controls [get_ports {test_se test_mbist_en}]
set_input_delay {*}$core_outside 0.0 $test_controls
set_max_delay 10.0 -ignore_clock_latency -from $test_controls
# static in every mode, so hold from these ports does not apply
set_false_path -hold -from $test_controls
