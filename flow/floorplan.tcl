# macro plan, shared by the floorplan, pin, grid and route hooks

# sizes in um, derived in the Floorplan chapter
set ::plan(channel) 80.0
set ::plan(gap) 10.0
set ::plan(min_end) 0.0
set ::plan(strip) 18.9
set ::plan(south_band) 100.0
set ::plan(far_straps) 15.0

# macro stacks, north to south, by wrapper instance name
set ::plan(west) {u_sbank[0-3] u_table0_* u_table2_[01]}
set ::plan(east) {u_sbank[4-7] u_table1_* u_table2_[23]}
set ::plan(datapath) {u_gbank*}
set ::plan(spill) {u_table2_[01] u_table2_[23]}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_grid {value} {
  set grid [um [[ord::get_db_tech] getManufacturingGrid]]
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# SRAMs by wrapper name: u_sbank0.u_mem gives u_sbank0
proc plan_srams {} {
  set srams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    if {![regexp {(?:^|[\\./])(u_[A-Za-z0-9_]+)[\\./]+u_mem$} [$inst getName] -> wrapper]} {
      error "SRAM [$inst getName] is not inside a u_*.u_mem wrapper"
    }
    dict set srams $wrapper $inst
  }
  return $srams
}

proc plan_pick {srams patterns} {
  set picked {}
  foreach pattern $patterns {
    set names [lsort -dictionary [dict keys $srams $pattern]]
    if {[llength $names] == 0} {
      error "no SRAM matches $pattern"
    }
    foreach name $names {
      lappend picked [dict get $srams $name]
    }
  }
  return $picked
}

# Facing pairs from the north: the upper macro in R0 has its pins on its
# south edge, the lower one in MX on its north edge. Returns {inst dy orient}
# with dy the distance from the stack's top to the macro's lower edge.
proc plan_stack {insts} {
  set channel [dbu $::plan(channel)]
  set gap [dbu $::plan(gap)]
  set sites {}
  set depth 0
  set index 0
  foreach inst $insts {
    set height [[$inst getMaster] getHeight]
    if {$index % 2 == 0} {
      if {$index > 0} {
        incr depth $gap
      }
      incr depth $height
      lappend sites [list $inst $depth R0]
    } else {
      incr depth [expr {$channel + $height}]
      lappend sites [list $inst $depth MX]
    }
    incr index
  }
  return [list $sites $depth]
}

# lower-left corners in DBU of every SRAM: {inst x y orient}
proc plan_macro_sites {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set srams [plan_srams]

  set west [plan_pick $srams $::plan(west)]
  set east [plan_pick $srams $::plan(east)]
  set datapath [plan_pick $srams $::plan(datapath)]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  lassign [plan_stack $west] west_sites west_height
  lassign [plan_stack $east] east_sites east_height

  # When the columns are taller than the core, table copy 2 leaves them and
  # stands in the datapath as facing pairs north of the gradient banks.
  if {max($west_height, $east_height) > $core_height - 2 * [dbu $::plan(min_end)]} {
    set spill [plan_pick $srams $::plan(spill)]
    foreach inst $spill {
      set west [lsearch -all -inline -not -exact $west $inst]
      set east [lsearch -all -inline -not -exact $east $inst]
    }
    set datapath [concat $spill $datapath]
    lassign [plan_stack $west] west_sites west_height
    lassign [plan_stack $east] east_sites east_height
    puts "floorplan: the columns do not fit the core, table copy 2 moves beside the gradient banks"
  }

  set sites {}
  set width [[[lindex $west 0] getMaster] getWidth]
  set west_x [$core xMin]
  set east_x [expr {[$core xMax] - $width}]
  foreach {column x height} [list $west_sites $west_x $west_height $east_sites $east_x $east_height] {
    set top [expr {[$core yMax] - ($core_height - $height) / 2}]
    foreach site $column {
      lassign $site inst depth orient
      lappend sites [list $inst $x [dbu [on_grid [um [expr {$top - $depth}]]]] $orient]
    }
  }

  # datapath stack, bottom on the output register band
  lassign [plan_stack $datapath] datapath_sites datapath_height
  set datapath_width [[[lindex $datapath end] getMaster] getWidth]
  set x [dbu [on_grid [um [expr {($west_x + $width + $east_x - $datapath_width) / 2}]]]]
  set top [expr {[$core yMin] + [dbu $::plan(south_band)] + $datapath_height}]
  foreach site $datapath_sites {
    lassign $site inst depth orient
    lappend sites [list $inst $x [dbu [on_grid [um [expr {$top - $depth}]]]] $orient]
  }
  return $sites
}

# facing pairs as placed: {upper lower} where the lower macro's pin edge
# faces the upper one's across a channel
proc plan_channels {} {
  set pairs {}
  set insts [dict values [plan_srams]]
  foreach upper $insts {
    if {[$upper getOrient] ne "R0"} {
      continue
    }
    set upper_box [$upper getBBox]
    foreach lower $insts {
      set lower_box [$lower getBBox]
      if {[$lower getOrient] ne "MX" || [$lower_box xMin] != [$upper_box xMin]} {
        continue
      }
      set distance [expr {[$upper_box yMin] - [$lower_box yMax]}]
      if {$distance > 0 && $distance <= [dbu $::plan(channel)] + 1} {
        lappend pairs [list $upper $lower]
      }
    }
  }
  return $pairs
}

# back-to-back pairs as placed: {upper lower} with far edges facing
proc plan_gaps {} {
  set pairs {}
  set insts [dict values [plan_srams]]
  foreach upper $insts {
    if {[$upper getOrient] ne "MX"} {
      continue
    }
    set upper_box [$upper getBBox]
    foreach lower $insts {
      set lower_box [$lower getBBox]
      if {[$lower getOrient] ne "R0" || [$lower_box xMin] != [$upper_box xMin]} {
        continue
      }
      set distance [expr {[$upper_box yMin] - [$lower_box yMax]}]
      if {$distance > 0 && $distance <= [dbu $::plan(gap)] + 1} {
        lappend pairs [list $upper $lower]
      }
    }
  }
  return $pairs
}
