# The SRAMs get a clock branch of their own after the tree is built, so the
# tree builder must not see their clock pins. They are left open until then.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} {
      error "clock: $name of [$inst getName] is not connected"
    }
    lappend ::macro_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"
