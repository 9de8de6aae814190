foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

puts "=== read_sdc $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "=== clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
puts "=== check_setup"
check_setup -verbose
puts "=== end"
