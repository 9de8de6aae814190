# Cells moved off a Metal1 supply rail whose current ran over the aimed 85%
# of the derated limit on the routed layout (the grid analysis at 1.25 times
# the workload's current). The VDD rail at 1217.16 um carries the datapath's
# load west of the east column's channel from the channel's stacks, so the
# cells that load it most within 90 um of the channel go to a row with other
# rails, above or below their place, and their neighbours make room. The step
# comes after the routed repair, so that the rest of the layout stays as
# repaired. A cell that is not on the row it is listed from stops the step,
# since the list then belongs to another placement.
set rail_moves {
  rebuffer20781 1213.38 1209.60
  {u_pixel_pipe.g_fit_pass[1].u_fit.g_component[1].total_q[18]$_DFF_P_} 1213.38 1209.60
  {u_pixel_pipe.g_fit_pass[1].u_fit.g_component[1].total_q[17]$_DFF_P_} 1217.16 1220.94
  {u_pixel_pipe.g_fit_pass[1].u_fit.g_component[0].total_q[22]$_DFF_P_} 1217.16 1220.94
  {u_pixel_pipe.g_fit_pass[1].u_fit.g_component[0].total_q[24]$_DFF_P_} 1213.38 1209.60
  {u_pixel_pipe.g_delay[15].g_samples.samples_q[58]$_DFF_P_} 1217.16 1220.94
  {u_pixel_pipe.g_delay[15].g_samples.samples_q[54]$_DFF_P_} 1217.16 1220.94
}

if {[llength $rail_moves] == 0} {
  puts "rail moves: none listed"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "rail moves: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set moved {}
foreach {name from to} $rail_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "rail moves: $name is not in the design"
  }
  lassign [$inst getLocation] x y
  if {$y != round($from * $dbu)} {
    error "rail moves: $name sits at [expr {$y / double($dbu)}] um, not on the row at $from um"
  }
  set row [row_at $x [expr {round($to * $dbu)}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend moved $inst
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# wires of every cell that moved routed again
set nets [dict create]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "rail moves: %s from (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
puts "rail moves: [dict size $nets] nets routed again"
