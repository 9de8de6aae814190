create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

source constraints/tarnow_pse_common.sdc

# The reset bypass serves scan only, where the clocks run at 40 ns. Timed at
# the functional periods it would tie every reset port to every flop, so the
# implementation holds test_mode at 0 as the func and mbist modes do.
set_case_analysis 0 [get_ports test_mode]

# Implementation leaves the scan enable free, so that the shift paths are
# built and repaired at the functional periods. It is static in every mode
# and reaches all three domains, so it is bounded rather than timed against
# one clock. It changes only with the 40 ns test clocks running, so it gets
# the 10 ns bound of the shift mode's resets. At the 4 ns of the functional
# resets, the scan enable tree to 8,200 flops missed by 0.8 ns and took
# repair away from the register paths.
set scan_enable [get_ports test_se]
set_input_delay {*}$core_outside 0.0 $scan_enable
set_max_delay 10.0 -ignore_clock_latency -from $scan_enable
# static in every mode, so hold from this port does not apply
set_false_path -hold -from $scan_enable

# The BIST request may rise at any time in the functional mode and is taken
# through a two-flop synchronizer, so it gets the bound and hold exception of
# the func mode, which signs it off.
set bist_request [get_ports test_mbist_en]
set_input_delay {*}$core_outside 0.0 $bist_request
set_max_delay $async_bound -ignore_clock_latency -from $bist_request
set_false_path -hold -from $bist_request
