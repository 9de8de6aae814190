foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
read_spef $::env(ECO_SPEF)

cd $::env(ECO_ROOT)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  source $sdc
}

# every pin of the nets that the change joins, new or old; a pin that this
# netlist lacks is listed as absent
set output [open $::env(ECO_OUT) w]
puts $output "net\tpin\tsetup_ns\tsetup_end\thold_ns\thold_end"
foreach net_name $::env(ECO_NETS) {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    puts $output "$net_name\t-\tabsent\t-\tabsent\t-"
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    set row [list $net_name [get_full_name $pin]]
    foreach side {max min} {
      set end [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if {$end eq ""} {
        lappend row none -
      } else {
        lappend row [format %.4f [expr {[$end slack] * 1e9}]] [get_full_name [[$end path] pin]]
      }
    }
    puts $output [join $row \t]
  }
}
close $output
