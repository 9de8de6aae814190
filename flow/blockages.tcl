source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set strip [dbu $::plan(strip)]

# Channels keep a strip of rows along each pin edge for the pin-side
# registers and comparators, and the rest is soft-blocked so that the
# placer leaves its tracks to the nets that leave the channel.
foreach pair [plan_channels] {
  lassign $pair upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set blockage [odb::dbBlockage_create $block [$upper_box xMin] [expr {[$lower_box yMax] + $strip}] \
    [$upper_box xMax] [expr {[$upper_box yMin] - $strip}]]
  $blockage setSoft
}

# back-to-back macros: the gap between far edges takes no cells
foreach pair [plan_gaps] {
  lassign $pair upper lower
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  odb::dbBlockage_create $block [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]
}

puts "blockages: [llength [plan_channels]] channels, [llength [plan_gaps]] back-to-back gaps"
