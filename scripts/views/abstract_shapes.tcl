read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) has no macro $::env(VIEWS_TOP)"
}
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc microns {values} {
  lmap value $values { format %.3f [expr {$value * $::scale}] }
}

set output [open $::env(VIEWS_OUT) w]
puts $output [join [list size {*}[microns [list [$master getWidth] [$master getHeight]]]] \t]
puts $output [join [list origin {*}[microns [$master getOrigin]]] \t]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $output [join [list pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] \
        {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
    }
  }
}
foreach box [$master getObstructions] {
  puts $output [join [list obstruction [[$box getTechLayer] getName] \
    {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
}
close $output
