foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design tarnow_pse
read_sdc constraints/tarnow_pse_func.sdc
read_spef $::env(POWER_SPEF)
read_saif -scope tb_tarnow_pse/dut $::env(POWER_SAIF)

set report $::env(POWER_REPORT)
report_activity_annotation > $report
report_power -digits 4 >> $report

# SRAM macros by use
foreach {use pattern} {
  "sample banks" *u_sbank*
  "gradient banks" *u_gbank*
  "table copies" *u_table*
} {
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" $pattern]
  set total 0.0
  foreach macro $macros {
    set total [expr {$total + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
  }
  set line [format "%-15s %2d macros %8.3f mW" $use [llength $macros] [expr {1000 * $total}]]
  exec echo $line >> $report
}
