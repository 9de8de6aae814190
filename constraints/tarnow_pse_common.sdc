# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clock uncertainty and derates
foreach clock {clk_core clk_axi clk_fab} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# clk_axi may reach its port 0.2 ns early or late against clk_core, and the
# block's timing views do not show these paths to the chip, so both crossing
# directions carry that skew on top of the slower clock's uncertainty.
set port_skew 0.2
set axi_setup [expr {0.03 * [get_property [get_clocks clk_axi] period] + $port_skew}]
set axi_hold [expr {0.05 + $port_skew}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup $axi_setup
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup $axi_setup
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold $axi_hold
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold $axi_hold

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_axi clk_fab}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set fab_outside [at_mean_arrival clk_fab]

# samples
set sample_inputs [get_ports {smp_valid smp_sol smp_data[*]}]
set_input_delay {*}$core_outside -max 3.5 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# normal and albedo, curvature and texture
set stream_outputs [get_ports {na_valid na_sol na_data[*] ct_valid ct_sol ct_data[*]}]
set_output_delay {*}$core_outside -max 3.1 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axi_outside -max 7.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# The readies leave as the slave's offer gated by link_ready, a clk_core
# register that changes only at core edges that clk_axi shares while an offer
# can be high. The testbench checks that every AXI4-Lite output changes only
# at a clk_axi rising edge. At the functional periods the paths from
# link_ready to the ready ports therefore start an edge earlier than a core
# launch would.
set ready_outputs [get_ports {s_axil_awready s_axil_wready s_axil_arready}]
set ready_cycles [expr {round([get_property [get_clocks clk_axi] period] / [get_property [get_clocks clk_core] period])}]
# two core periods from link_ready to the ready ports where clk_axi is half the core clock
set_multicycle_path -setup -start $ready_cycles -from [get_clocks clk_core] -to $ready_outputs
# hold stays at the launch edge
set_multicycle_path -hold -start [expr {$ready_cycles - 1}] -from [get_clocks clk_core] -to $ready_outputs

# pass-through
set_input_delay {*}$fab_outside -max 4.0 [get_ports {pt_in[*]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$fab_outside -max 4.5 [get_ports {pt_out[*]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {pt_out[*]}]

# memory BIST status, read by the tester at the end of the march
set bist_outputs [get_ports {test_mbist_done test_mbist_fail}]
set_output_delay {*}$core_outside -max 3.1 $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# scan chain ends: chains 0 to 13 on clk_core, 14 on clk_axi, 15 on clk_fab,
# each end given 40% of its clock's period in every mode
set scan_share 0.4
foreach {clock first last outside} [list clk_core 0 13 $core_outside clk_axi 14 14 $axi_outside clk_fab 15 15 $fab_outside] {
  set scan_delay [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs "test_si\[$chain\]"
    lappend scan_outputs "test_so\[$chain\]"
  }
  set_input_delay {*}$outside -max $scan_delay [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max $scan_delay [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $scan_outputs]
}

# asynchronous inputs
# the shift mode sets a wider bound of its own before this file is read
if {![info exists async_bound]} {
  set async_bound 4.0
}
set async_inputs [get_ports {rst_core_n rst_axi_n rst_fab_n}]

# The resets are asserted asynchronously and released through two-flop
# synchronizers (around them only in scan), so only a bound on the wire and
# buffer delay from the port is timed, and no hold or removal check.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# released through a synchronizer, so hold and removal at its first stage do not apply
set_false_path -hold -from $async_inputs
