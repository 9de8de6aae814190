set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# slow-corner libraries, standard cells first since they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# Flops are limited to sg13g2_dfrbp_1, the cell that layout swaps for its scan
# twin, and latches, delay, three-state and scan cells are left to layout.
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and stay, so that the RTL comparison can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

set rtl {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend rtl [string trim $line]
  }
}
close $list
set read_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend read_options -parameter $parameter
}
foreach define $::env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$rtl

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The synchronized resets stay nets of their own, driven by their test bypass
# gate alone. Left free, gatesyn rebuilt logic behind core_rst_n with the port
# reset rst_core_n as an input, which sign-off's crossing check refuses as an
# unsynchronized path from the port.
set_dont_touch [get_nets {core_rst_n axi_rst_n fab_rst_n}]

# instantiated clock gates stay, an always-enabled one included
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize
report_results
report_cell_usage > $out.cells.txt
report_checks > $out.timing.txt
write_netlist $out.v
