set signoff $::env(EXCEPTIONS_SIGNOFF)
set mode $::env(EXCEPTIONS_MODE)
set corner $::env(EXCEPTIONS_CORNER)
set sdc $signoff/timing/$mode/$corner/effective.sdc
set odb $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
set libs $::env(EXCEPTIONS_LIBS)

foreach file [list $sdc $odb $spef {*}$libs] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
if {[llength $libs] == 0} {
  error "no Liberty files given"
}

# statements of the effective SDC, continuation lines joined
set handle [open $sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
set kept {}
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exception_commands} {
    lappend exceptions [string trim $line]
  }
  if {$command ni {set_false_path set_multicycle_path set_clock_groups}} {
    lappend kept $line
  }
}

# False paths, multicycle paths and clock groups are left out while the
# paths are counted, or the paths that they remove could not be found.
# Delay limits stay in, because they are what times a path from an
# unclocked port.
set counted_sdc [file join $::env(EXCEPTIONS_WORK) $mode.counted.sdc]
set handle [open $counted_sdc w]
puts $handle [join $kept \n]
close $handle

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
read_sdc $counted_sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# One exception, its words evaluated as the SDC reader would: the filter,
# the -from objects apart, and the other options.
proc capture {args} {
  return $args
}

proc parse_exception {statement} {
  regsub {^\s*\S+} $statement ::capture call
  set words [uplevel #0 $call]
  set filter {}
  set from {}
  set options {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge kind]} {
      set objects [lindex $words [incr at]]
      if {$kind eq "from"} {
        set from [list $word $objects]
      } else {
        lappend filter $word $objects
      }
    } elseif {$word in {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}} {
      lappend options $word
    } elseif {[string is double -strict $word]} {
      lappend options $word
    } else {
      error "cannot read the exception option '$word' in: $statement"
    }
  }
  list $filter $from $options
}

proc endpoints {filter} {
  set pins {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
    dict set pins [get_full_name [get_property $end endpoint]] 1
  }
  lsort [dict keys $pins]
}

set output [open $::env(EXCEPTIONS_OUT) w]
set index 0
foreach statement $exceptions {
  incr index
  regexp {^\s*(\S+)} $statement -> command
  if {$command eq "set_clock_groups"} {
    error "set_clock_groups is not counted by this script: $statement"
  }
  lassign [parse_exception $statement] filter from options

  # the exception as a whole
  set all [endpoints [concat $filter $from]]
  puts $output [join [list exception $mode $index $command $options [llength $all]] \t]

  # each start point of -from apart, so that every port has its own row
  if {[llength $from]} {
    lassign $from option objects
    foreach object $objects {
      set name [get_full_name $object]
      set pins [endpoints [concat $filter [list $option $object]]]
      puts $output [join [list from $mode $index $name [llength $pins]] \t]
      foreach pin $pins {
        puts $output [join [list endpoint $mode $index $name $pin] \t]
      }
    }
  }
  puts "$mode: $command $options covers [llength $all] endpoints"
}
puts $output [join [list end $mode $index] \t]
close $output
