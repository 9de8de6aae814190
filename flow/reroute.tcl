# Nets named in REROUTE_NETS lose their wires and are routed again. On the
# layout of 497f8c6 sign-off's extraction split _007323_ into two parts
# (a Metal2 drop from the flop's Q_N pin carried no resistance), although the
# router reported it whole.
set block [ord::get_db_block]
foreach name $::env(REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  odb::dbWire_destroy [$net getWire]
}
detailed_route -verbose 1
