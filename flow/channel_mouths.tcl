source [file join [file dirname [info script]] floorplan.tcl]

# Global-route usage against capacity where each macro channel opens into
# the datapath, on the horizontal layers that carry the nets out of it.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "channel mouths: the block holds no global-route grid"
}
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set layers {}
foreach name {Metal3 Metal5} {
  lappend layers [$tech findLayer $name]
}

proc wrapper {inst} {
  regexp {(?:^|[\\./])(u_[A-Za-z0-9_]+)[\\./]+u_mem$} [$inst getName] -> name
  return $name
}

set report [open [file join $::env(REPORTS_DIR) channel_mouths.rpt] w]
set header [format "%-26s %-5s %10s %10s %10s %9s" channel mouth Metal3 Metal5 total overflow]
puts $report $header
puts $header
set worst 0
foreach pair [lsort [plan_channels]] {
  lassign $pair upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set low [expr {[$lower_box yMax] + 1}]
  set high [expr {[$upper_box yMin] - 1}]
  set ends {}
  if {[$upper_box xMin] > [$core xMin] + [dbu 1.0]} {
    lappend ends west [expr {[$upper_box xMin] + 1}]
  }
  if {[$upper_box xMax] < [$core xMax] - [dbu 1.0]} {
    lappend ends east [expr {[$upper_box xMax] - 1}]
  }
  foreach {end x} $ends {
    set column [$grid getXIdx $x]
    set cells {}
    set total_usage 0
    set total_capacity 0
    set overflow 0
    foreach layer $layers {
      set usage 0
      set capacity 0
      for {set row [$grid getYIdx $low]} {$row <= [$grid getYIdx $high]} {incr row} {
        set cell_usage [$grid getUsage $layer $column $row]
        set cell_capacity [$grid getCapacity $layer $column $row]
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        set overflow [expr {$overflow + max(0, $cell_usage - $cell_capacity)}]
      }
      lappend cells [format "%d/%d" [expr {round($usage)}] [expr {round($capacity)}]]
      set total_usage [expr {$total_usage + $usage}]
      set total_capacity [expr {$total_capacity + $capacity}]
    }
    set line [format "%-26s %-5s %10s %10s %10s %9d" "[wrapper $upper]/[wrapper $lower]" $end \
      {*}$cells [format "%d/%d" [expr {round($total_usage)}] [expr {round($total_capacity)}]] \
      [expr {round($overflow)}]]
    puts $report $line
    puts $line
    set worst [expr {max($worst, round($overflow))}]
  }
}
puts $report "worst mouth overflow $worst"
puts "channel mouths: worst overflow $worst"
close $report
