create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# functional mode: scan reset bypass off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports test_se]
# functional mode: memory BIST idle
set_case_analysis 0 [get_ports test_mbist_en]

source constraints/tarnow_pse_common.sdc
