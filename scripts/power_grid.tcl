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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# macro power from the counted accesses
if {[info exists ::env(POWER_MACRO_COUNTS)]} {
  set stream [open $::env(POWER_MACRO_COUNTS)]
  set header [split [gets $stream] "\t"]
  set name_column [lsearch -exact $header macro]
  set power_column [lsearch -exact $header $::env(POWER_MACRO_COLUMN)]
  if {$name_column < 0 || $power_column < 0} {
    error "$::env(POWER_MACRO_COUNTS) has no macro or $::env(POWER_MACRO_COLUMN) column"
  }
  set counted [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set counted "[lindex $fields $name_column].u_mem" [lindex $fields $power_column]
  }
  close $stream

  set table [open $out/macro_power.tsv w]
  puts $table "instance\ttimer_w\tcounted_w\tadded_w"
  set macros 0
  set timer_sum 0.0
  set counted_sum 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $counted $name]} {
      error "$::env(POWER_MACRO_COUNTS) has no row for $name"
    }
    set counted_power [dict get $counted $name]
    set timer_power [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
    if {![string is double -strict $counted_power] || $counted_power <= 0 || $timer_power <= 0} {
      error "$name: counted power '$counted_power' W, timer's $timer_power W"
    }

    # The solver adds this power to the timer's own, so only the difference is given.
    set_pdnsim_inst_power -inst $name -power [expr {$counted_power - $timer_power}]
    puts $table [format "%s\t%.6e\t%.6e\t%.6e" $name $timer_power $counted_power [expr {$counted_power - $timer_power}]]
    set timer_sum [expr {$timer_sum + $timer_power}]
    set counted_sum [expr {$counted_sum + $counted_power}]
    incr macros
  }
  close $table
  if {$macros == 0 || $macros != [dict size $counted]} {
    error "$macros macros in the layout, [dict size $counted] rows in $::env(POWER_MACRO_COUNTS)"
  }
  set design_power [lindex [sta::design_power [sta::cmd_scene]] 3]
  puts [format "macros: %d, timer %.4f mW, counted %.4f mW (%s)" $macros [expr {1000 * $timer_sum}] \
    [expr {1000 * $counted_sum}] $::env(POWER_MACRO_COLUMN)]
  puts [format "power drawn with the macros at their counted power: %.6e W, the timer's %.6e W" \
    [expr {$design_power - $timer_sum + $counted_sum}] $design_power]

  # The solver's own total puts the given figures in place of the timer's,
  # although it draws both, so that total is checked against this one.
  puts [format "solver's total: %.6e W" [expr {$design_power - $timer_sum + ($counted_sum - $timer_sum)}]]
}

# supply taps as the voltage sources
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
