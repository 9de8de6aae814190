foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}
read_def $::env(CHECKS_DEF)
source flow/crossed_wires.tcl
puts "crossed nets: [llength [crossed_nets]]"
