foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
}

# the mode's constraints with every port at its clock's edge
cd $::env(VIEWS_ROOT)
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set ports {}
set clocks {}
set input [open $::env(VIEWS_PORTS)]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line \t] port direction clock arcs
  if {$arcs eq "min_pulse_width,minimum_period"} {
    lappend clocks $clock
    continue
  }
  if {$clock eq "-" || $port in $::env(VIEWS_ASYNC_INPUTS)} {
    continue
  }
  if {[regexp {setup_rising|hold_rising} $arcs]} {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  lappend ports $port $clock $arcs
}
close $input

set output [open $::env(VIEWS_OUT) w]
puts $output "port\tclock\tfigure\tns\tpin"
proc record {port clock figure value pin} {
  puts $::output [format "%s\t%s\t%s\t%.4f\t%s" $port $clock $figure [expr {$value * 1e9}] $pin]
}

foreach {port clock arcs} $ports {
  set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
  if {[regexp {setup_rising} $arcs]} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    if {$end eq ""} {
      puts $output "$port\t$clock\tsetup\tnone\t-"
    } else {
      record $port $clock setup [expr {$period - [$end slack]}] [get_full_name [[$end path] pin]]
    }
  }
  if {[regexp {hold_rising} $arcs]} {
    set end [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
    if {$end eq ""} {
      puts $output "$port\t$clock\thold\tnone\t-"
    } else {
      record $port $clock hold [expr {-[$end slack]}] [get_full_name [[$end path] pin]]
    }
  }
  if {[regexp {rising_edge} $arcs]} {
    foreach {side figure} {max late min early} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end eq ""} {
        puts $output "$port\t$clock\t$figure\tnone\t-"
      } else {
        record $port $clock $figure [$end data_arrival_time] [get_full_name [[$end path] pin]]
      }
    }
  }
}

# The model's clock tree arcs hold the latency without derates, so the
# latencies are compared with the derates taken off on both sides.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 6
  set text [sta::redirect_string_end]
  set lines [lrange [split $text \n] [lsearch -glob [split $text \n] {*rise -> rise*}] end]
  set at [lsearch -regexp $lines {^\s*-?[0-9.]+\s+-?[0-9.]+ latency$}]
  if {[lsearch -glob $lines {*rise -> rise*}] < 0 || $at < 0} {
    error "cannot read the latency of $clock:\n$text"
  }
  lassign [lindex $lines $at] early late
  puts $output [format "%s\t%s\tlatency_min\t%.4f\t-" $clock $clock $early]
  puts $output [format "%s\t%s\tlatency_max\t%.4f\t-" $clock $clock $late]
}
close $output
