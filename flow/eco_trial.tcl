source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set gate [$block findInst $::env(ECO_GATE)]
set flop [$block findInst $::env(ECO_FLOP)]
if {$gate eq "NULL" || $flop eq "NULL"} {
  error "eco: $::env(ECO_GATE) or $::env(ECO_FLOP) is not in the database"
}
set output [$gate findITerm Y]
set data [$flop findITerm D]
if {[$output getNet] ne "NULL"} {
  error "eco: $::env(ECO_GATE)/Y already drives [[$output getNet] getName]"
}
set tie_net [$data getNet]

global_route -start_incremental

# flop data from the spare gate
set touched [list $tie_net]
set held {}
foreach object [list $gate $flop $tie_net] {
  lappend held $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}
$data disconnect
set scratch [odb::dbNet_create $block eco_scratch]
$output connect $scratch
$data connect $scratch
foreach {object value} $held {
  $object setDoNotTouch $value
}
$scratch setDoNotTouch 1
puts "eco: [$flop getName]/D moved from [$tie_net getName] to eco_scratch, driven by [$gate getName]/Y"

# Variant that must fail the frozen check. The cell has a one-site filler
# beside it, so the move overlaps only the filler's rails.
if {$::env(ECO_MOVE) ne ""} {
  set moved [$block findInst $::env(ECO_MOVE)]
  if {$moved eq "NULL"} {
    error "eco: $::env(ECO_MOVE) is not in the database"
  }
  lassign [$moved getLocation] x y
  set site [[[$moved getMaster] getSite] getWidth]
  set status [$moved getPlacementStatus]
  set untouched [$moved isDoNotTouch]
  $moved setDoNotTouch 0
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + $site}] $y
  $moved setPlacementStatus $status
  $moved setDoNotTouch $untouched
  foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
  puts "eco: [$moved getName] moved from ($x, $y) to ([expr {$x + $site}], $y)"
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: wires of [llength $touched] nets removed: [lmap net $touched {$net getName}]"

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

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
