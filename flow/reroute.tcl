# Sign-off's extraction splits a net in two where four wire ends of one layer
# and a via meet at one point (a flop's Q_N drop on the layout of 497f8c6 lost
# its resistor, although the router and LVS found the net whole). Such wires
# are taken off and routed again, and the step stops if one is left.
source [file join [file dirname [info script]] crossed_wires.tcl]

set nets [crossed_nets]
puts "reroute: [llength $nets] nets with four wire ends and a via at one point"
if {[llength $nets]} {
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -verbose 1
  set left [crossed_nets]
  if {[llength $left]} {
    error "reroute: [llength $left] nets still have four wire ends and a via at one point"
  }
}
