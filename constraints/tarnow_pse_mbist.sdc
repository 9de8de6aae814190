create_clock -name clk_core -period 7.843 [get_ports clk_core]
create_clock -name clk_axi -period 15.686 [get_ports clk_axi]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# memory BIST mode: scan reset bypass off
set_case_analysis 0 [get_ports test_mode]
# memory BIST mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports test_se]
# memory BIST mode: the march runs, so the BIST ports of every macro are timed at speed
set_case_analysis 1 [get_ports test_mbist_en]

source constraints/tarnow_pse_common.sdc
