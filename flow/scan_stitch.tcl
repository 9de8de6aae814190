set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# a buffer or inverter: one signal input, one output
proc is_repeater {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$outputs == 1 && [llength [signal_inputs $inst]] == 1}]
}

# The clock port of a flop, traced from its clock pin back through clock
# gates, buffers and inverters.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
}

# What drives an input pin once buffers are passed: a port, a tie cell or
# a flop, with its domain for a flop.
proc data_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none ""}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return {tie ""}
    }
    if {[dict exists $::scan_domain $inst]} {
      return [list flop [dict get $::scan_domain $inst]]
    }
    if {![is_repeater $inst]} {
      return {logic ""}
    }
    set iterm [lindex [signal_inputs $inst] 0]
  }
}

# data pins fed by an output, through buffers, scan inputs aside
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![dict exists $::scan_domain $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[data_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  return $loads
}

# scan flops by clock domain
set ::scan_domain [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_axi clk_fab}} {
    error "scan: [$inst getName] is clocked from '$clock', not from a clock port"
  }
  dict set ::scan_domain $inst $clock
  dict lappend domains $clock $inst
}

# An input is asynchronous when the constraints bound it by a maximum
# delay instead of an input delay on a clock.
proc asynchronous {port} {
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
    return [$end is_path_delay]
  }
  return 1
}

# First stages of two-flop synchronizers: fed by a tie, an asynchronous
# input or another domain, and feeding only the next flop of their own
# domain. Each is put just before its second stage, so that no chain ends
# on one and its scan output feeds nothing but that second stage.
set second_stage [dict create]
dict for {inst clock} $::scan_domain {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind ni {tie port flop} || ($kind eq "flop" && $source eq $clock)} {
    continue
  }
  set loads [data_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $::scan_domain $next]
      || [dict get $::scan_domain $next] ne $clock} {
    continue
  }
  if {$kind eq "port" && ![asynchronous $source]} {
    continue
  }
  dict set second_stage $inst $next
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by location: north up the western half of the group and south down
# the eastern half, in bands of two rows, so that both chain ends lie near
# the south edge.
proc chain_order {insts} {
  set band [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {1 -1} {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# 14 chains on clk_core in strips of equal count from west to east, then
# one on clk_axi and one on clk_fab
set chains {}
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk_core] {list $inst {*}[location $inst]}]]
set count [llength $core_flops]
for {set chain 0} {$chain < 14} {incr chain} {
  set first [expr {$chain * $count / 14}]
  set last [expr {($chain + 1) * $count / 14 - 1}]
  lappend chains [chain_order [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]
}
lappend chains [chain_order [dict get $domains clk_axi]]
lappend chains [chain_order [dict get $domains clk_fab]]

set firsts [dict keys $second_stage]
set chains [lmap order $chains {
  set kept {}
  foreach inst $order {
    if {$inst in $firsts} {
      continue
    }
    foreach {first second} $second_stage {
      if {$second eq $inst} {
        lappend kept $first
      }
    }
    lappend kept $inst
  }
  set kept
}]

proc remove_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs [lmap iterm [signal_inputs $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_if_unused $input
      }
    }
  }
}

# the buffer that the flow puts on input ports
proc port_buffer_master {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[is_repeater $inst]} {
      return [$inst getMaster]
    }
  }
  return [[ord::get_db] findMaster sg13g2_buf_2]
}

# a buffer between a scan port and the chain, placed at the pin for the
# legalizer to settle
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create $block $::scan_buffer "${name}_buffer"]
  [lindex [signal_inputs $inst] 0] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch test_si[i] to the first flop, each Q to the next SCD and the last
# Q to test_so[i], each port behind a buffer of its own.
set ::scan_buffer [port_buffer_master]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "test_si\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "test_si\[$chain\]"]
    $scan_in connect $port_net
  }
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set inst [[lindex $loads 0] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  } else {
    foreach iterm $loads {
      $iterm disconnect
    }
    set net [odb::dbNet_create $block "scan_in$chain"]
    port_buffer $scan_in $port_net $net
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # The scan output was held at a constant until now.
  set scan_out [$block findBTerm "test_so\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && [llength [$port_net getITerms]] == 1} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
      remove_if_unused $old
    }
  } else {
    $scan_out disconnect
    remove_if_unused $port_net
    set port_net [odb::dbNet_create $block "scan_out$chain"]
    $scan_out connect $port_net
    port_buffer $scan_out $net $port_net
  }
  puts [format "scan: chain %2d on %-8s %5d flops" $chain [dict get $::scan_domain [lindex $order 0]] [llength $order]]
  incr chain
}
global_connect
puts "scan: [dict size $second_stage] synchronizer first stages kept before their second stage"
