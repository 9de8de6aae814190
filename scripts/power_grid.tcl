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

  # Solved at the workload's own power and scaled afterwards, because a
  # power given with set_pdnsim_inst_power is added to the timer's own
  # instead of replacing it.
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $sources -error_file $out/$net.errors \
    -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
