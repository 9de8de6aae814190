source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set trunk [[$block findBTerm clk_core] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_clock_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Each facing pair of SRAMs has its clock pins side by side on the two pin
# edges, so one buffer in the middle of the channel drives all four. The
# channels of a column are fed from one driver in its middle channel, each
# driver by a launch buffer beside the clock pin, and each launch buffer by
# a small buffer on the trunk, which keeps the trunk's load low.
set columns [dict create]
foreach pair [plan_channels] {
  lassign $pair upper lower
  set pin [[$upper findITerm A_CLK] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]
  dict lappend columns [[$upper getBBox] xMin] [list $y $x $upper $lower]
}

set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]

# run length from the pin to each column's middle channel
set runs [dict create]
dict for {column_x channels} $columns {
  set channels [lsort -integer -decreasing -index 0 $channels]
  lassign [lindex $channels [expr {[llength $channels] / 2}]] middle_y middle_x
  dict set runs $column_x [expr {abs($middle_x - $pin_x) + abs($pin_y - $middle_y)}]
}
set longest [tcl::mathfunc::max {*}[dict values $runs]]

set column_index 0
set connected 0
set ::macro_branches [dict create]
foreach column_x [lsort -integer [dict keys $columns]] {
  set channels [lsort -integer -decreasing -index 0 [dict get $columns $column_x]]
  set name macro_clock_column$column_index
  set x [expr {$pin_x + ($column_index - 1) * [dbu 20.0]}]

  set root [place_clock_buffer ${name}_root sg13g2_buf_4 $x $root_y]
  [$root findITerm A] connect $trunk
  set feed [clock_net ${name}_root_net]
  [$root findITerm X] connect $feed

  # The gradient banks lie about 1,000 um nearer the pin than the far
  # channels of the columns, so a run under three quarters of the longest
  # gets one more buffer, about 0.1 ns at the slow corner.
  if {[dict get $runs $column_x] < 0.75 * $longest} {
    set delay [place_clock_buffer ${name}_delay sg13g2_buf_4 $x [expr {$root_y - $row_height}]]
    [$delay findITerm A] connect $feed
    set feed [clock_net ${name}_delay_net]
    [$delay findITerm X] connect $feed
  }

  set launch [place_clock_buffer ${name}_launch sg13g2_buf_16 $x [expr {$root_y - 2 * $row_height}]]
  [$launch findITerm A] connect $feed
  set column_net [clock_net $name]
  [$launch findITerm X] connect $column_net

  lassign [lindex $channels [expr {[llength $channels] / 2}]] middle_y middle_x
  set driver [place_clock_buffer ${name}_driver sg13g2_buf_16 $middle_x [expr {$middle_y + $row_height}]]
  [$driver findITerm A] connect $column_net
  set channel_feed [clock_net ${name}_channels]
  [$driver findITerm X] connect $channel_feed

  set channel_index 0
  foreach channel $channels {
    lassign $channel y x upper lower
    set channel_name ${name}_channel$channel_index
    set buffer [place_clock_buffer $channel_name sg13g2_buf_8 $x [expr {$y - $row_height}]]
    [$buffer findITerm A] connect $channel_feed
    # a net may not share its name with a cell in the written netlist
    set channel_net [clock_net ${channel_name}_net]
    [$buffer findITerm X] connect $channel_net
    dict lappend ::macro_branches $name [list $upper $lower]
    foreach macro [list $upper $lower] {
      foreach pin_name {A_CLK A_BIST_CLK} {
        [$macro findITerm $pin_name] connect $channel_net
        incr connected
      }
    }
    incr channel_index
  }
  incr column_index
}

if {$connected != [llength $::macro_clock_pins]} {
  error "clock: $connected SRAM clock pins on the macro branch, [llength $::macro_clock_pins] taken off the tree"
}
puts "clock: $connected SRAM clock pins on $column_index column branches"
