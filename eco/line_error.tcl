source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# The database escapes the brackets of bus bits in names.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

# Each row joins a pin to a net, new or old. The last column is the net
# that the pin is on in release 1.1 (- for an open output), so that the
# script stops on any other database. The spares' inputs start on their
# group's tie nets.
set joins {
  spare_g32_nand0 A _050755_ spare_g32_low*
  spare_g32_nand0 B _035187_ spare_g32_low*
  spare_g32_nand0 Y line_error_hold -

  spare_g32_aoi0 A1 line_error_flag spare_g32_low*
  spare_g32_aoi0 A2 line_error_hold spare_g32_low*
  spare_g32_aoi0 B1 _035557_ spare_g32_low*
  spare_g32_aoi0 Y line_error_stay_n -

  spare_g32_nand1 A line_error_stay_n spare_g32_low*
  spare_g32_nand1 B _017295_ spare_g32_low*
  spare_g32_nand1 Y line_error_next -

  spare_g32_flop0 D line_error_next spare_g32_low*
  spare_g32_flop0 RESET_B net28680 spare_g32_low*
  spare_g32_flop0 SCE net27433 spare_g32_low*
  spare_g32_flop0 SCD u_sample_writer.short_lines[4] spare_g32_low*
  spare_g32_flop0 Q line_error_flag -
  u_sample_writer.short_lines[3]$_DFFE_PP0P_ SCD line_error_flag u_sample_writer.short_lines[4]

  spare_g32_mux0 A0 _099708_ spare_g32_low*
  spare_g32_mux0 A1 line_error_flag spare_g32_low*
  spare_g32_mux0 S _050699_ spare_g32_low*
  spare_g32_mux0 X line_error_read -
  _223068_ C line_error_read _099708_
}

# what the old nets carry, checked by the equivalence proofs
#   _050755_  next state of u_regs.run
#   _035187_  u_regs.run inverted
#   _035557_  short line
#   _017295_  extra beat, inverted
#   net28680  core reset of the short-line counter
#   net27433  scan enable of the short-line counter
#   _050699_  STATUS selected by the captured address
#   _099708_  read data bit 6 of the other registers

global_route -start_incremental

set touched {}
foreach {inst_name pin net_name now} $joins {
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [plain_name [$old getName]]
  }
  if {$old_name ne $now && !([string match *\* $now] && [string match $now $old_name])} {
    error "eco: $inst_name/$pin is on $old_name, not $now"
  }
  set net [$block findNet [db_name $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    if {$old ni $touched} {
      lappend touched $old
    }
  }
  $iterm connect $net
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
  if {$net ni $touched} {
    lappend touched $net
  }
  puts "eco: $inst_name/$pin from $old_name to $net_name"
}

# the wires of every net whose pins changed are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route: [lmap net $touched {$net getName}]"

# the nets that carry the change, for the report of its paths
set listed [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $touched {
  if {![string match spare_* [$net getName]]} {
    puts $listed [$net getName]
  }
}
close $listed

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# the checks that follow every detailed route of the flow
source $::env(REROUTE_TCL)
source $::env(TRUNK_WIDTH_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# as the flow's final report, the database keeps the routing obstructions
# and the DEF does not
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
