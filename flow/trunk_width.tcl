# The router narrows a non-default-rule wire to the layer's minimum width
# where it enters a pin (a taper), even where the pin is wider than the rule.
# On the clk_core trunk these are a stub at the port and a few at the
# first-tier buffers, but the trunk must be twice the minimum width from the
# pin to the first buffer tier, so its wire is written again with each
# tapered segment on the trunk rule. The port has no Metal5 over it and the
# buffers are padded, which leaves room for the wider stubs.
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

# A path without a rule whose next two steps are points is a tapered segment.
set widened 0
set encoder [odb::dbWireEncoder]
$encoder begin $wire
for {set index 0} {$index < [llength $steps]} {incr index} {
  set step [lindex $steps $index]
  switch [lindex $step 0] {
    path {
      lassign $step kind layer type
      set next [lindex $steps [expr {$index + 1}] 0]
      set after [lindex $steps [expr {$index + 2}] 0]
      set layer_rule [$rule getLayerRule $layer]
      if {$next eq "rule"} {
        $encoder newPath $layer $type [lindex $steps [expr {$index + 1}] 1]
        incr index
      } elseif {$next eq "point" && $after eq "point" && $layer_rule ne "NULL"} {
        $encoder newPath $layer $type $layer_rule
        incr widened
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
puts "trunk width: $widened tapered segments of clk_core put on rule [$rule getName]"
