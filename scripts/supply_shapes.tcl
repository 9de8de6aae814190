# supply shapes in microns: wires, block pins, cell and macro supply pins, each
# via as its cut count and the box around its cuts, and the macro outlines
if {[info exists ::env(CHECKS_DB)]} {
  read_db $::env(CHECKS_DB)
} else {
  foreach lef $::env(CHECKS_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECKS_DEF)
}

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECKS_SHAPES) w]

proc shape {kind net layer x0 y0 x1 y1 {owner {}}} {
  set line [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $kind $net $layer \
    [expr {$x0 / $::scale}] [expr {$y0 / $::scale}] [expr {$x1 / $::scale}] [expr {$y1 / $::scale}]]
  if {$owner ne ""} {
    append line "\t" [join $owner "\t"]
  }
  puts $::out $line
}

# a master's rectangle placed by the instance's orientation
proc placed {inst box} {
  set bbox [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
    MX {
      return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]]
    }
    MY {
      return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]]
    }
    R180 {
      return [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]]
    }
    default {
      error "supply shapes: [$inst getName] has orientation [$inst getOrient]"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        shape wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set cuts 0
        foreach part [$box getViaBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "CUT"} {
            if {$cuts == 0} {
              set cut_layer [$layer getName]
              set area [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
            }
            set area [list [expr {min([lindex $area 0], [$part xMin])}] [expr {min([lindex $area 1], [$part yMin])}] \
              [expr {max([lindex $area 2], [$part xMax])}] [expr {max([lindex $area 3], [$part yMax])}]]
            incr cuts
          } else {
            shape wire $name [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
          }
        }
        if {$cuts > 0} {
          shape via$cuts $name $cut_layer {*}$area
        }
      } else {
        shape wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # The grid solver meshes the standard cells' own supply pins too, so
  # their shapes are written as well, apart from the macros' pins.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "wire" : "pin"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {[$layer getType] eq "ROUTING"} {
          shape $kind $name [$layer getName] {*}[placed $inst $box] [list [$inst getName] [[$inst getMaster] getName]]
        }
      }
    }
  }
}

# macro outlines, for the current density over the macro columns
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    shape macro - - [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $out
