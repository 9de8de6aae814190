set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm test_se] getNet]

set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]]} {
    continue
  }
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [$master getName]]} {
    error "scan: no scan twin for [$inst getName] ([$master getName])"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts its own output back in.
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped to [$scan_master getName]"
