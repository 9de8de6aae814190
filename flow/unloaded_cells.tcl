# Until the chains are stitched each scan flop feeds its own Q back into SCD,
# and the timing-driven placement buffers that pin like any other load. The
# stitch then moves SCD onto the chain and leaves the repeaters that served
# only SCD, and at times a synthesized inverter behind them, driving nothing.
# The tree stage's repair takes some of them up again as drivers, so the
# ones still unloaded after it are taken out here, with whatever fed only
# them. Registers, macros, spare cells, fill, decap, taps and antenna cells
# always stay.
set block [ord::get_db_block]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc unloaded_cells {block registers} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $registers $name]
        || [string match spare_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr loaded
      }
    }
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

set removed {}
set inputs {}
while {[llength [set unloaded [unloaded_cells $block $registers]]]} {
  foreach inst $unloaded {
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs $net
      } else {
        dict set inputs [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }
}

# nets left with no pin at all
foreach name [dict keys $inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

if {[llength $removed]} {
  detailed_placement
  check_placement -verbose
}

puts "unloaded cells: [llength $removed] removed"
foreach item $removed {
  puts [format "  %-40s %s" {*}$item]
}
