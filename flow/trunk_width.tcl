# The router narrows a non-default-rule wire to the layer's minimum width
# where it enters a pin (a taper), even where the pin is wider than the rule.
# On the clk_core trunk these are a stub at the port and a few at the
# first-tier buffers, but the trunk must be twice the minimum width from the
# pin to the first buffer tier, so its wire is written again with each
# tapered segment on the trunk rule. The port has no Metal5 over it and the
# buffers are padded, which leaves room for the wider stubs.
#
# The router kept its spacing to the narrow segment only, so each widened
# segment is first measured against the other nets' wires, vias and special
# wires on its layer. Where the rule's end extension comes too close, the
# segment keeps the router's extension and is widened at its sides only;
# where that is too close as well, it stays tapered and check-trunk fails.
set block [ord::get_db_block]
set net [[$block findBTerm clk_core] getNet]
set rule [$net getNonDefaultRule]
set wire [$net getWire]

# the wire as a list of steps
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set steps {}
while {1} {
  set op [$decoder next]
  if {$op == $odb::dbWireDecoder_END_DECODE} {
    break
  }
  switch $op \
    $odb::dbWireDecoder_PATH {
      lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } \
    $odb::dbWireDecoder_RULE {
      lappend steps [list rule [$decoder getRule]]
    } \
    $odb::dbWireDecoder_POINT {
      lappend steps [list point {*}[$decoder getPoint]]
    } \
    $odb::dbWireDecoder_POINT_EXT {
      lappend steps [list point {*}[$decoder getPoint_ext]]
    } \
    $odb::dbWireDecoder_TECH_VIA {
      lappend steps [list tech_via [$decoder getTechVia]]
    } \
    $odb::dbWireDecoder_VIA {
      lappend steps [list via [$decoder getVia]]
    } \
    $odb::dbWireDecoder_RECT {
      lappend steps [list rect {*}[$decoder getRect]]
    } \
    default {
      error "trunk width: step $op of the clk_core wire is not handled"
    }
}

# the rectangle of a straight segment of width w with end extension e
proc trunk_segment_rect {p q w e} {
  lassign $p x0 y0
  lassign $q x1 y1
  set h [expr {$w / 2}]
  if {$y0 == $y1} {
    return [list [expr {min($x0, $x1) - $e}] [expr {$y0 - $h}] [expr {max($x0, $x1) + $e}] [expr {$y0 + $h}]]
  } elseif {$x0 == $x1} {
    return [list [expr {$x0 - $h}] [expr {min($y0, $y1) - $e}] [expr {$x0 + $h}] [expr {max($y0, $y1) + $e}]]
  }
  error "trunk width: segment ($p) to ($q) is not straight"
}

# Spacing between two rectangles as the layer requires it: the width of the
# wider one and their parallel run length select the spacing table's entry.
proc trunk_clearance {layer a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
  if {$dx == 0 && $dy == 0} {
    return [list 0 [$layer getSpacing $width 0]]
  }
  if {$dx > 0 && $dy > 0} {
    set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
    set run 0
  } elseif {$dx > 0} {
    set gap $dx
    set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
  } else {
    set gap $dy
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  }
  return [list $gap [$layer getSpacing $width $run]]
}

# the tapered segments and their candidate rectangles: the rule's end
# extension first, then the router's
set tapered {}
for {set index 0} {$index < [llength $steps]} {incr index} {
  set step [lindex $steps $index]
  if {[lindex $step 0] ne "path"} {
    continue
  }
  set layer [lindex $step 1]
  set layer_rule [$rule getLayerRule $layer]
  if {[lindex $steps [expr {$index + 1}] 0] eq "point" && [lindex $steps [expr {$index + 2}] 0] eq "point"
      && $layer_rule ne "NULL"} {
    set p [lrange [lindex $steps [expr {$index + 1}]] 1 2]
    set q [lrange [lindex $steps [expr {$index + 2}]] 1 2]
    set width [$layer_rule getWidth]
    set narrow_ext [expr {[$layer getWidth] / 2}]
    dict set tapered $index [dict create layer $layer p $p q $q width $width narrow_ext $narrow_ext \
      candidates [list [list [expr {$width / 2}] [trunk_segment_rect $p $q $width [expr {$width / 2}]]] \
                       [list $narrow_ext [trunk_segment_rect $p $q $width $narrow_ext]]]]
  }
}

# shapes of other nets within 2 um of a candidate, by layer
set reach 2000
set windows {}
dict for {index segment} $tapered {
  lassign [lindex [dict get $segment candidates] 0 1] x0 y0 x1 y1
  lappend windows [list [dict get $segment layer] [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
    [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
proc trunk_collect {windows layer x0 y0 x1 y1 owner} {
  upvar obstacles obstacles
  foreach window $windows {
    lassign $window wlayer wx0 wy0 wx1 wy1
    if {$wlayer eq $layer && $x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      lappend obstacles [list $layer [list $x0 $y0 $x1 $y1] $owner]
      return
    }
  }
}
set obstacles {}
if {[dict size $tapered]} {
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    set name [$other getName]
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            trunk_collect $windows [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] $name
          }
        } else {
          trunk_collect $windows [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
        }
      }
    }
    set other_wire [$other getWire]
    if {$other_wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $other_wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        trunk_collect $windows [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
        continue
      }
      lassign [$shape getViaXY] vx vy
      if {[$shape getTechVia] ne "NULL"} {
        set via_boxes [[$shape getTechVia] getBoxes]
      } else {
        set via_boxes [[$shape getVia] getBoxes]
      }
      foreach via_box $via_boxes {
        trunk_collect $windows [$via_box getTechLayer] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
          [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}] $name
      }
    }
  }
}

# the first candidate of each segment that keeps its spacing to every shape
set choice {}
dict for {index segment} $tapered {
  set layer [dict get $segment layer]
  set chosen ""
  set reasons {}
  foreach candidate [dict get $segment candidates] {
    lassign $candidate ext rect
    set clash ""
    foreach obstacle $obstacles {
      lassign $obstacle olayer orect owner
      if {$olayer ne $layer} {
        continue
      }
      lassign [trunk_clearance $layer $rect $orect] gap needed
      if {$gap < $needed} {
        set clash [format "%s %.3f um from %s (%.3f needed)" [$layer getName] [expr {$gap / 1000.0}] $owner \
          [expr {$needed / 1000.0}]]
        break
      }
    }
    if {$clash eq ""} {
      set chosen $ext
      break
    }
    lappend reasons "extension [expr {$ext / 1000.0}] um: $clash"
  }
  dict set choice $index $chosen
  set where "[$layer getName] ([join [dict get $segment p]]) to ([join [dict get $segment q]])"
  if {$chosen eq ""} {
    puts "trunk width: WARNING segment $where left at the minimum width: [join $reasons {; }]"
  } elseif {$reasons ne ""} {
    puts "trunk width: segment $where keeps the router's end extension: [join $reasons {; }]"
  }
}

# The wire again, each chosen segment on the trunk rule.
set widened 0
set encoder [odb::dbWireEncoder]
$encoder begin $wire
for {set index 0} {$index < [llength $steps]} {incr index} {
  set step [lindex $steps $index]
  switch [lindex $step 0] {
    path {
      lassign $step kind layer type
      set next [lindex $steps [expr {$index + 1}] 0]
      if {$next eq "rule"} {
        $encoder newPath $layer $type [lindex $steps [expr {$index + 1}] 1]
        incr index
      } elseif {[dict exists $choice $index] && [dict get $choice $index] ne ""} {
        set segment [dict get $tapered $index]
        $encoder newPath $layer $type [$rule getLayerRule $layer]
        incr widened
        if {[dict get $choice $index] == [dict get $segment narrow_ext]} {
          # both points with the router's extension
          foreach point [list [dict get $segment p] [dict get $segment q]] {
            $encoder addPoint {*}$point [dict get $segment narrow_ext]
          }
          incr index 2
        }
      } else {
        $encoder newPath $layer $type
      }
    }
    point {
      $encoder addPoint {*}[lrange $step 1 end]
    }
    tech_via {
      $encoder addTechVia [lindex $step 1]
    }
    via {
      $encoder addVia [lindex $step 1]
    }
    rect {
      $encoder addRect {*}[lrange $step 1 end]
    }
    rule {
      error "trunk width: a rule outside a path in the clk_core wire"
    }
  }
}
$encoder end
puts "trunk width: $widened of [dict size $tapered] tapered segments of clk_core put on rule [$rule getName],\
  against [llength $obstacles] shapes of other nets near them"
