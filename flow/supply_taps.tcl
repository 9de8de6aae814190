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

# A TopMetal1 patch spans the whole trunk, slit included, 29 um in from the
# die edge, so that a tap feeds both straps and the TopVia1 arrays of an
# SRAM strap near the edge as one plate. With a patch under the tap alone,
# the grid analysis drew a tap's current through the SRAM's Metal5 strap
# beside the trunk. The slit rule (Slt.c.TM1) allows solid TopMetal1 up to
# 30 um wide in one direction.
set patch_half [expr {20 * $dbu}]
set patch_depth [expr {29 * $dbu}]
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

      # the patch across the trunk and its slit
      if {$y0 == [$die yMin]} {
        set p0 $y0
      } else {
        set p0 [expr {[$die yMax] - $patch_depth}]
      }
      odb::dbSBox_create $patches $layer [expr {$x - $patch_half}] $p0 [expr {$x + $patch_half}] [expr {$p0 + $patch_depth}] STRIPE
    }
  }
}
puts "supply taps: [llength [[$block findBTerm VDD] getBPins]] VDD, [llength [[$block findBTerm VSS] getBPins]] VSS"

source [file join [file dirname [info script]] supply_vias.tcl]
