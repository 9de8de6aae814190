set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set width [$die dx]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Five taps a rail on each of the north and south edges, 20 um wide and 20 um
# deep, over the trunk ends. They are the block's only supply pins.
set half [expr {10 * $dbu}]
set depth [expr {20 * $dbu}]
foreach net_name {VDD VSS} shift {-30 30} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial

  # the grid generator pins every strap end at the die edge; only the taps stay
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set patches [odb::dbSWire_create $net ROUTED]
  for {set k 0} {$k < 5} {incr k} {
    set x [expr {$grid * round(((2 * $k + 1) * $width / 10.0 + $shift * $dbu) / $grid)}]
    foreach y0 [list [$die yMin] [expr {[$die yMax] - $depth}]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + $depth}]
      $pin setPlacementStatus FIRM

      # a patch across the trunk's slit, so that metal covers the whole tap
      odb::dbSBox_create $patches $layer [expr {$x - $half}] $y0 [expr {$x + $half}] [expr {$y0 + $depth}] STRIPE
    }
  }
}
puts "supply taps: [llength [[$block findBTerm VDD] getBPins]] VDD, [llength [[$block findBTerm VSS] getBPins]] VSS"

source [file join [file dirname [info script]] supply_vias.tcl]
