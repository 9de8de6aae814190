foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

puts "=== read_spef $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)
puts "=== annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts [lindex [split $report \n] 0]

# A driver whose net reaches no load has no wire, so the extraction has
# nothing to give it. Each one is listed with its loads.
set counted 0
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    if {[string match Found* $name]} {
      puts $name
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "unannotated $name loads unknown"
    continue
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  puts "unannotated $name loads $loads"
  incr counted
}
puts "=== end $counted listed"
