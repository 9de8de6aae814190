name,figure,value
tarnow_pse,bench_na_latency_cycles,34
tarnow_pse,bench_peak_end_ns,84692.6
tarnow_pse,bench_peak_start_ns,36042.5
tarnow_pse,bench_pixels_per_cycle,1
tarnow_pse,bench_pt_latency_cycles,2
tarnow_pse,cell_area_um2,1.95396e+06
tarnow_pse,core_area_um2,5.58735e+06
tarnow_pse,die_area_um2,5.69673e+06
tarnow_pse,excepted_endpoints,2198
tarnow_pse,exceptions,14
tarnow_pse,hold_slack_ns,0.079055
tarnow_pse,max_delays_ns,14
tarnow_pse,multicycles,4
tarnow_pse,period_ns,7.843
tarnow_pse,power_mw,229.958
tarnow_pse,setup_slack_ns,0.680429
tarnow_pse,synth_cells,124934
tarnow_pse,timed_endpoints,69118
tarnow_pse,wire_length_um,9.40469e+06
