set signoff_dir [file normalize $::env(PATHS_SIGNOFF)]
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set limit $::env(PATHS_LIMIT)
set out_dir [file normalize $::env(PATHS_OUT)]

# design, libraries, parasitics and constraints as sign-off read them
set session [file join $signoff_dir timing $mode $corner sta.tcl]
if {![file readable $session]} {
  error "no sign-off timing session at $session"
}
set reader [interp create -safe]
set file [open $session]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) (.*)$} $line -> key value]} {
    dict set setting $key [$reader eval "set value $value"]
  }
}
close $file
interp delete $reader
foreach key {odb libs spef sdc vars root helper} {
  if {![dict exists $setting $key]} {
    error "$session does not set ::so::$key"
  }
}
set spef [dict get $setting spef]
if {![file readable $spef]} {
  error "no parasitics at $spef"
}

foreach library [dict get $setting libs] {
  read_liberty $library
}
read_db [dict get $setting odb]

# the extractor may write another divider than the timer's
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

dict for {name value} [dict get $setting vars] {
  set ::$name $value
  set ::env($name) $value
}
source [dict get $setting helper]
set ::clock_tree_built 1
cd [dict get $setting root]
foreach sdc [dict get $setting sdc] {
  source $sdc
}
cd $out_dir
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# a load set by the constraints reaches the reduced nets only once the parasitics are read again
read_parasitics $spef
set_cmd_units -time ns -capacitance fF -resistance kohm -distance um

# unit of an instance: its hierarchy, or the wrapper and pin of a macro
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [get_full_name [$pin instance]]
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    regsub {\.u_mem$} $instance {} wrapper
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
    return "$wrapper/$port"
  }
  set parts [split $instance .]
  if {[llength $parts] == 1} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

# setup endpoints under the limit, each by its worst path
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -slack_max $limit]
set table [open [file join $out_dir endpoints_$mode.tsv] w]
puts $table "slack_ns\tendpoint\tstartpoint\tstart_unit\tend_unit"
set classes [dict create]
foreach end $ends {
  if {[$end check_role] ne "setup"} {
    continue
  }
  set start_pin [get_property $end startpoint]
  set end_pin [$end pin]
  set slack [expr {[$end slack] * 1e9}]
  set key [list [unit_of $start_pin] [unit_of $end_pin]]
  puts $table [format "%.4f\t%s\t%s\t%s\t%s" $slack [get_full_name $end_pin] [get_full_name $start_pin] {*}$key]
  if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 0]} {
    dict set classes $key [list $slack $start_pin $end_pin]
  }
}
close $table

# worst path of each class, with the place, wire and loads of every stage
set report_file [file join $out_dir paths_$mode.rpt]
set report [open $report_file w]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach key [dict keys $classes] {
  lassign [dict get $classes $key] slack start_pin end_pin
  if {[$start_pin is_top_level_port]} {
    set from [get_ports [get_full_name $start_pin]]
  } else {
    set from [$start_pin instance]
  }
  set to $end_pin

  # a report searches again, which frees the path ends found before it
  set end [lindex [sta::find_timing_paths -path_delay max -from $from -to $to] 0]
  set stages [lmap point [get_property $end points] { get_property $point pin }]

  puts $report "class\t[lindex $key 0]\t[lindex $key 1]\t[format %.4f $slack]"
  close $report
  report_checks -path_delay max -from $from -to $to \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4 >> $report_file

  set report [open $report_file a]
  foreach pin $stages {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set instance [sta::sta_to_db_inst [$pin instance]]
    set box [$instance getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads 0
    set reach 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set load_box [[$iterm getInst] getBBox]
      set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      set reach [expr {max($reach, (abs($load_x - $x) + abs($load_y - $y)) / double($micron))}]
    }
    set flags [list]
    if {[$instance isDoNotTouch]} {
      lappend flags dont_touch
    }
    if {[$net isDoNotTouch]} {
      lappend flags net_dont_touch
    }
    if {[$net getSigType] ne "SIGNAL"} {
      lappend flags [$net getSigType]
    }
    puts $report [format "stage\t%s\t%s\t%.1f\t%.1f\t%s\t%d\t%.1f\t%s\t%s" [$instance getName] \
      [[$instance getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
      [$net getName] $loads $reach [$instance getSourceType] [expr {[llength $flags] ? [join $flags ,] : "-"}]]
  }
}
puts $report "end\t[dict size $classes] classes"
close $report
