# Where a TopMetal1 strap crosses a column edge, the Metal5 strap of an SRAM
# grid runs on under all of it and covers a rail of its own net, whose stack
# then puts a second TopVia1 array across the SRAM grid's one and lands its
# Metal5 cut too close to the strap. Such rails reach TopMetal1 at the next
# strap along the row, so their stacks beside these arrays are removed, vias
# and landing pads alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {50 * $dbu}]
set margin [expr {$dbu}]

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc centre_in {box x0 y0 x1 y1} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set ::sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_boxes [$inst getBBox]
  }
}

proc in_macro {box} {
  foreach macro $::sram_boxes {
    if {[centre_in $box [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {VDD VSS} {
  set buckets [dict create]
  set top_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4}} {
          dict lappend buckets "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $box
        }
        continue
      }
      dict lappend buckets "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $box
      if {[via_layers $box] eq {Metal5 TopMetal1}} {
        lappend top_vias $box
      }
    }
  }

  set doomed [dict create]
  foreach box $top_vias {
    set column [expr {[$box xMin] / $bucket}]
    set row [expr {[$box yMin] / $bucket}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $buckets $key]} {
          lappend near {*}[dict get $buckets $key]
        }
      }
    }

    # an array with a smaller TopVia1 array of its own net across it
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set crossed 0
    foreach other $near {
      if {$other ne $box && [$other isVia] && [via_layers $other] eq {Metal5 TopMetal1}
          && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
          && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
          && double([$other getDX]) * [$other getDY] < $area} {
        set crossed 1
      }
    }
    if {!$crossed} {
      continue
    }
    foreach other $near {
      if {$other ne $box && ![in_macro $other]
          && [centre_in $other [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]]} {
        dict set doomed $other 1
      }
    }
  }
  foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "supply vias: $removed shapes of rail stacks removed beside SRAM strap arrays"
