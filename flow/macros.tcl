source [file join [file dirname [info script]] floorplan.tcl]

foreach site [plan_macro_sites] {
  lassign $site inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

foreach inst [dict values [plan_srams]] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
