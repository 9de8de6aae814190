source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set middle [expr {$die_width / 2}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Each pin is centred on a track of its layer and touches the die edge.
proc put {name layer edge along size} {
  set die [[ord::get_db_block] getDieArea]
  lassign $size width height
  switch $edge {
    north { set location [list [expr {0.48 * round($along / 0.48)}] [expr {[um [$die yMax]] - $height / 2}]] }
    south { set location [list [expr {0.48 * round($along / 0.48)}] [expr {$height / 2}]] }
    east { set location [list [expr {[um [$die xMax]] - $width / 2}] [expr {0.42 * round($along / 0.42)}]] }
    west { set location [list [expr {$width / 2}] [expr {0.42 * round($along / 0.42)}]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Metal5 window over the far part of a sample bank, where the macro has only
# VDDARRAY! and VSS! and its grid straps stand at the far edge
proc bus_window {wrapper} {
  set inst [dict get [plan_srams] $wrapper]
  set array_start 1e9
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne "VDDARRAY!"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set array_start [expr {min($array_start, [$box yMin])}]
      }
    }
  }
  set box [$inst getBBox]
  set margin [dbu 2.0]
  set far [dbu $::plan(far_straps)]
  if {[$inst getOrient] eq "R0"} {
    return [list [um [expr {[$box yMin] + $array_start + $margin}]] [um [expr {[$box yMax] - $far}]]]
  }
  return [list [um [expr {[$box yMin] + $far}]] [um [expr {[$box yMax] - $array_start - $margin}]]]
}

# two Metal5 tracks a pin, centred in the window
proc bus_positions {window count} {
  set pitch 0.84
  lassign $window low high
  if {($count - 1) * $pitch > $high - $low} {
    error "pins: $count pins do not fit between $low and $high"
  }
  set start [expr {0.42 * round(($low + $high - ($count - 1) * $pitch) / 2 / 0.42)}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$start + $index * $pitch}]
  }
  return $positions
}

set vertical_pin {0.2 1.0}
set horizontal_pin {1.0 0.2}
set clock_pin {1.2 4.0}

# pass-through, west to east at equal heights over sample banks 2 and 6
set inputs [ports {pt_in[*]}]
set outputs [ports {pt_out[*]}]
foreach in $inputs out $outputs y [bus_positions [bus_window u_sbank2] [llength $inputs]] {
  put $in Metal5 west $y $horizontal_pin
  put $out Metal5 east $y $horizontal_pin
}

# AXI4-Lite, east over sample bank 7, its clock and reset amid the group
set axi [ports s_axil_aw* s_axil_w* s_axil_b* clk_axi rst_axi_n s_axil_ar* s_axil_r*]
foreach name $axi y [bus_positions [bus_window u_sbank7] [llength $axi]] {
  put $name Metal5 east $y $horizontal_pin
}

# Clocks and resets in the middle of the north edge, between the two
# middle supply taps, which stand 60 um apart.
foreach name {rst_core_n rst_fab_n} offset {-12 12} {
  put $name Metal4 north [expr {$middle + $offset}] $vertical_pin
}

# The clock pins are three times the trunk rule's width and 4 um long,
# centred between two Metal4 tracks, where the router lays a wire of that
# rule, and have no Metal5 over them, so that the trunk can enter its pin at
# full width on Metal4 without a jog.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set margin [dbu 3.0]
foreach name {clk_core clk_fab} offset {-4 4} {
  set x [expr {0.48 * round(($middle + $offset) / 0.48) - 0.24}]
  set y [expr {$die_height - [lindex $clock_pin 1] / 2}]
  place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size $clock_pin -force_to_die_boundary
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  odb::dbObstruction_create $block $metal5 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [$box yMax]
}

# samples, 4.8 um apart on both sides of the clocks
set pitch 4.8
set west [ports {smp_data[*]}]
set east [lrange $west 48 end]
set west [concat [lrange $west 0 47] [ports smp_valid]]
set east [concat [ports smp_sol] $east]
set x [expr {$middle - 24 - [llength $west] * $pitch}]
foreach name $west {
  set x [expr {$x + $pitch}]
  put $name Metal4 north $x $vertical_pin
}
set x [expr {$middle + 24 - $pitch}]
foreach name $east {
  set x [expr {$x + $pitch}]
  put $name Metal4 north $x $vertical_pin
}

# South edge: streams centred, test controls beside them, and each scan
# chain's ends at the foot of the strip of the die that it covers, all
# between the macro columns, which reach down to the core's edge.
set core [$block getCoreArea]
set west_edge [um [$core xMin]]
set east_edge [um [$core xMax]]
foreach inst [dict values [plan_srams]] {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set west_edge [expr {max($west_edge, [um [$box xMax]])}]
  } elseif {[$box xMax] == [$core xMax]} {
    set east_edge [expr {min($east_edge, [um [$box xMin]])}]
  }
}
set south {}
set streams [ports na_valid na_sol {na_data[*]} ct_valid ct_sol {ct_data[*]}]
set x [expr {$middle - ([llength $streams] - 1) * $pitch / 2}]
foreach name $streams {
  lappend south [list $name $x]
  set x [expr {$x + $pitch}]
}
foreach name [ports test_mode test_se test_mbist_en test_mbist_done test_mbist_fail] {
  lappend south [list $name $x]
  set x [expr {$x + $pitch}]
}
set span [expr {$east_edge - $west_edge - 40}]
set chain_x [dict create 15 [expr {$west_edge + 20}]]
for {set chain 0} {$chain < 14} {incr chain} {
  dict set chain_x $chain [expr {$west_edge + 20 + ($chain + 1) * $span / 15}]
}
dict set chain_x 14 [expr {$east_edge - 20}]
dict for {chain x} $chain_x {
  lappend south [list "test_si\[$chain\]" [expr {$x - 1.2}]] [list "test_so\[$chain\]" [expr {$x + 1.2}]]
}
set x -1e9
foreach pin [lsort -real -index 1 $south] {
  lassign $pin name wanted
  set x [expr {max($wanted, $x + 2.4)}]
  put $name Metal4 south $x $vertical_pin
}

# every signal port must now have its place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports left unplaced"
}
