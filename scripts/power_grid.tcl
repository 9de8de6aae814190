foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc constraints/tarnow_pse_func.sdc
read_spef $::env(POWER_SPEF)
read_saif -scope tb_tarnow_pse/dut $::env(POWER_SAIF)

set out $::env(POWER_IR_DIR)
report_activity_annotation > $out/activity.rpt
report_power -digits 4 > $out/power.rpt

# The grid analysis takes each instance's power from the timer unless it is
# given, so every instance is given its own power times the scale.
set scale $::env(POWER_SCALE)
set scene [sta::cmd_scene]
set total 0.0
set count 0
foreach inst [get_cells *] {
  set power [expr {$scale * [lindex [sta::instance_power $inst $scene] 3]}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $power
  set total [expr {$total + $power}]
  incr count
}
puts [format "instance power: %d instances, %.4f W at %g times the workload" $count $total $scale]

# supply taps as the voltage sources
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach net {VDD VSS} voltage [list $::env(POWER_SUPPLY) 0.0] {
  set sources $out/$net.vsrc
  set stream [open $sources w]
  set taps 0
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      puts $stream [format "%.3f,%.3f,%.3f,%g" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $dbu}] $voltage]
      incr taps
    }
  }
  close $stream
  puts "$net: $taps taps as voltage sources"
  if {$taps != $::env(POWER_TAPS)} {
    error "$net has $taps taps, $::env(POWER_TAPS) expected"
  }

  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $sources -error_file $out/$net.errors \
    -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
