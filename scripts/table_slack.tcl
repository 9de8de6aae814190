set out_file $::env(TABLE_SLACK_OUT)

# the routed layout with sign-off's parasitics and the functional constraints
foreach library $::env(TABLE_SLACK_LIBS) {
  read_liberty $library
}
read_db $::env(TABLE_SLACK_ODB)

set spef $::env(TABLE_SLACK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
foreach sdc $::env(TABLE_SLACK_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# worst setup path into each enable and address pin of the table macros, by edge
set out [open $out_file w]
puts $out "macro\tpin\tedge\tarrival\trequired\tslack\tstartpoint"
set macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
if {[llength $macros] != 12} {
  error "[llength $macros] table macros found, 12 expected"
}
foreach macro $macros {
  set name [get_full_name $macro]
  set pins {}
  foreach pattern {A_MEN A_REN A_ADDR*} {
    lappend pins {*}[get_pins -of_objects $macro -filter "name =~ $pattern"]
  }
  if {[llength $pins] != 10} {
    error "$name has [llength $pins] enable and address pins, 10 expected"
  }
  foreach pin $pins {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay max -${edge}_to $pin -group_path_count 1]
      if {[llength $ends] != 1} {
        error "no setup path to [get_full_name $pin] ($edge)"
      }
      set end [lindex $ends 0]
      set times [lmap seconds [list [$end data_arrival_time] [$end data_required_time] [$end slack]] {
        format %.6f [expr {$seconds * 1e9}]
      }]
      puts $out [join [list $name [get_property $pin lib_pin_name] $edge {*}$times \
        [get_full_name [get_property $end startpoint]]] \t]
    }
  }
}
close $out
puts "wrote $out_file"
