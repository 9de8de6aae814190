source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die_width [um [[$block getDieArea] dx]]

# supply nets, SRAM array on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE

# Metal1 rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 trunks under the supply taps, which sit with VDD at
# (2k+1) W/10 - 30 um and VSS at (2k+1) W/10 + 30 um. A trunk spans 40 um,
# twice its tap, and runs down to the die edge at both ends. It is drawn as
# two 18 um straps 4 um apart, because the kit's slit rule (Slt.c.TM1) wants
# a slit in any TopMetal1 wider than 30 um. Stripe offsets give the centre
# of the first strap from the core's corner.
set period [expr {$die_width / 5}]
set trunk_width 40.0
set trunk_strap 18.0
set trunk_slit [expr {$trunk_width - 2 * $trunk_strap}]
foreach side {-1 1} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_strap -spacing [expr {60 - $trunk_strap}] \
    -pitch $period -offset [expr {$period / 2 - 30 - [um [$core xMin]] + $side * ($trunk_slit + $trunk_strap) / 2}] \
    -starts_with POWER -extend_to_boundary
}

# Twelve pairs of finer TopMetal1 straps between neighbouring trunk pairs. With
# six pairs of 10 um, the Metal1 rails beside the trunk east of the middle
# carried just over their current limit at 1.25 times the peak currents.
set fine_width 5.0
set fine_spacing 5.0
set fine_pairs 12
set trunk_edge [expr {$period / 2 + 30 + $trunk_width / 2}]
set slot [expr {($period - 60 - $trunk_width) / $fine_pairs}]
for {set pair 0} {$pair < $fine_pairs} {incr pair} {
  set centre [expr {$trunk_edge + ($pair + 0.5) * $slot - ($fine_width + $fine_spacing) / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $fine_width -spacing $fine_spacing \
    -pitch $period -offset [on_grid [expr {fmod($centre - [um [$core xMin]], $period)}]] -starts_with POWER
}

# Each rail-to-TopMetal1 stack is two cuts wide, because a rail carries
# microamps and a full-width array under every strap would close Metal2 to
# Metal5.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Metal5 straps spread the current sideways between the TopMetal1 straps.
# They stand in a grid of their own, because the generator wants the rails
# of a grid to reach its next layer up directly, which two east-west layers
# never do. Each strap lies in the middle of a row and covers no rail, because
# a rail stack inside a strap of its own net would put a second TopVia1 array
# across the strap's own, and one of the other net would short to it.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_width 2.5
define_pdn_grid -name core_straps -voltage_domains CORE
add_pdn_stripe -grid core_straps -layer Metal5 -width $strap_width -spacing [expr {3 * $row_height - $strap_width}] \
  -pitch [expr {16 * $row_height}] -offset [expr {8.5 * $row_height}] -starts_with POWER
add_pdn_connect -grid core_straps -layers {Metal5 TopMetal1}

# Near the north taps the trunks stand at almost the tap voltage while the
# fine straps hang off Metal5, so the top rails carried the difference
# sideways from the trunks. Two more straps, in the third and fourth rows
# from the top, join the fine straps to the trunks there.
set core_rows [expr {round(([um [$core yMax]] - [um [$core yMin]]) / $row_height)}]
foreach rows_down {3.5 2.5} net {VSS VDD} {
  add_pdn_stripe -grid core_straps -layer Metal5 -width $strap_width -pitch [expr {16 * $row_height}] \
    -number_of_straps 1 -offset [expr {($core_rows - $rows_down) * $row_height}] -nets $net
}

# Within 420 um of the north taps each Metal5 strap carries 0.4 to 1.2 mA
# from the fine straps to a trunk, against 0.25 mA at mid-height, so there the
# fine straps stand millivolts off the trunks and the rails beside a trunk
# carried the datapath's current sideways to its stacks. A second pair in each
# of the top seven strap periods halves the pitch of the straps there.
foreach net {VDD VSS} row {400.5 403.5} {
  add_pdn_stripe -grid core_straps -layer Metal5 -width $strap_width -pitch [expr {16 * $row_height}] \
    -number_of_straps 7 -offset [expr {$row * $row_height}] -nets $net
}

# Metal4 feeds beside the datapath trunks. East of a VDD trunk the next VDD
# strap lies beyond the VSS trunk, so a rail there runs about 84 um between
# stacks against 40 um elsewhere, and west of a VSS trunk the same holds for
# VSS. The rails beside those trunks carried the most current of the grid.
# A Metal4 strap halfway along each such run, under the other net's trunk,
# stacks down to the rails of its own net and up to its Metal5 straps.
set feed_width 2.0
set inner_strap [expr {30 - ($trunk_slit + $trunk_strap) / 2}]
set first_fine [expr {30 + $trunk_width / 2 + $slot / 2 - ($fine_width + $fine_spacing) / 2}]
set feed_shift [expr {($first_fine - $inner_strap) / 2}]
define_pdn_grid -name core_feeds -voltage_domains CORE
foreach k {1 2 3} {
  set centre [expr {(2 * $k + 1) * $period / 2}]
  foreach feed [list [expr {$centre + $feed_shift}] [expr {$centre - $feed_shift}]] net {VDD VSS} {
    add_pdn_stripe -grid core_feeds -layer Metal4 -width $feed_width -pitch $period -number_of_straps 1 \
      -offset [on_grid [expr {$feed - [um [$core xMin]]}]] -nets $net
  }
}
add_pdn_connect -grid core_feeds -layers {Metal1 Metal4} -max_columns 2
add_pdn_connect -grid core_feeds -layers {Metal4 Metal5}

# SRAM grids: Metal5 straps across the Metal4 supply pins, one pair along
# the pin edge over the VDD! pins and one pair at the far edge over
# VDDARRAY!. Over a sample bank the bus from the pins of that height runs
# between the two. The grids take instance names as patterns, so each name
# is matched whole.
proc exact {name} {
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} escaped
  return "^$escaped\$"
}
set groups [dict create]
foreach inst [dict values [plan_srams]] {
  dict lappend groups "[[$inst getMaster] getName] [$inst getOrient]" $inst
}
set strap 5.0
set strap_spacing 2.5
set strap_pitch [expr {2 * ($strap + $strap_spacing)}]
set near [expr {4.0 + $strap / 2}]
set far [expr {$::plan(far_straps) - $strap / 2}]
set index 0
dict for {group insts} $groups {
  lassign $group master orient
  set height [um [[[lindex $insts 0] getMaster] getHeight]]
  set grid sram_$index
  incr index
  define_pdn_grid -macro -name $grid -instances [lmap inst $insts {exact [$inst getName]}]
  if {$orient eq "R0"} {
    foreach offset [list $near [expr {$height - $far}]] {
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap -spacing $strap_spacing -pitch $strap_pitch \
        -offset $offset -number_of_straps 1 -starts_with POWER
    }
  } else {
    foreach offset [list [expr {$far - $strap_pitch / 2}] [expr {$height - $near - $strap_pitch / 2}]] {
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap -spacing $strap_spacing -pitch $strap_pitch \
        -offset $offset -number_of_straps 1 -starts_with GROUND
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
