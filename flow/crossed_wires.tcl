proc crossed_points {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ends [dict create]
  set vias [dict create]
  set layer ""
  set run {}
  while {1} {
    set op [$decoder next]
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_END_DECODE]} {
      if {[llength $run] > 1} {
        dict incr ends [list $layer {*}[lindex $run 0]]
        dict incr ends [list $layer {*}[lindex $run end]]
      }
    }
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      error "reroute: [$net getName] has a wire that branches from a junction, which this step does not read"
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set run {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend run [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {[llength $run]} {
        dict set vias [lindex $run end] 1
      }
      set layer [[$decoder getLayer] getName]
      set run [lrange $run end end]
    }
  }
  set found {}
  dict for {key count} $ends {
    if {$count >= 4 && [dict exists $vias [lrange $key 1 2]]} {
      lappend found $key
    }
  }
  return $found
}

proc crossed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set points [crossed_points $net]
    if {[llength $points]} {
      puts "reroute: [$net getName] has four wire ends and a via at [join $points {, }]"
      lappend nets $net
    }
  }
  return $nets
}
