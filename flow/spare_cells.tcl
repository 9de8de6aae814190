source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group content: two rows of cells, each input on one of the group's tie
# cells and each output open
set group_rows {
  {sg13g2_sdfrbp_1 flop sg13g2_tielo tie sg13g2_sdfrbp_1 flop sg13g2_tielo tie
   sg13g2_tielo tie sg13g2_tiehi free sg13g2_tielo free}
  {sg13g2_nand2_1 nand sg13g2_nand2_1 nand sg13g2_nand2_1 nand sg13g2_tielo tie
   sg13g2_nor2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1 nor sg13g2_tielo tie
   sg13g2_a21oi_1 aoi sg13g2_a21oi_1 aoi sg13g2_a22oi_1 aoi sg13g2_o21ai_1 oai
   sg13g2_tielo tie sg13g2_mux2_1 mux sg13g2_xor2_1 xor sg13g2_inv_4 inv
   sg13g2_inv_4 inv sg13g2_buf_4 buf}
}

# A tie cell drives at most eight inputs, the library's fanout limit.
set tie_fanout 8

proc group_width {rows} {
  set widest 0
  foreach row $rows {
    set width 0
    foreach {master kind} $row {
      incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Macros and placement blockages, soft ones too since they keep the channel
# mouths clear, and then each group as it is placed.
set ::blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked_spans {row} {
  set box [$row getBBox]
  set spans {}
  foreach other $::blocked {
    lassign $other x0 y0 x1 y1
    if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

proc span_free {spans left right} {
  foreach span $spans {
    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
      return 0
    }
  }
  return 1
}

# rows by their lower edge
set ::rows_at [dict create]
foreach row [$block getRows] {
  dict lappend ::rows_at [[$row getBBox] yMin] $row
}

# The nearest site pair to the target, in two rows one above the other,
# with the group's width free in both and inside the window.
proc find_place {x y half_x half_y width} {
  set best {}
  set best_distance {}
  dict for {bottom rows} $::rows_at {
    if {abs($bottom - $y) > $half_y} {
      continue
    }
    foreach row $rows {
      set box [$row getBBox]
      set above [expr {[$box yMax]}]
      if {![dict exists $::rows_at $above]} {
        continue
      }
      foreach upper [dict get $::rows_at $above] {
        set upper_box [$upper getBBox]
        set left [expr {max([$box xMin], [$upper_box xMin])}]
        set right [expr {min([$box xMax], [$upper_box xMax])}]
        set site [[$row getSite] getWidth]
        set spans [concat [blocked_spans $row] [blocked_spans $upper]]
        set start [expr {[$box xMin] + $site * round(double($x - $width / 2 - [$box xMin]) / $site)}]
        set found 0
        for {set step 0} {!$found && $step * $site <= $half_x} {incr step} {
          foreach sign {1 -1} {
            set x0 [expr {$start + $sign * $step * $site}]
            if {$x0 < $left || $x0 + $width > $right || ![span_free $spans $x0 [expr {$x0 + $width}]]} {
              continue
            }
            set distance [expr {abs($x0 + $width / 2 - $x) + abs($bottom - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best [list $row $upper $x0]
              set best_distance $distance
            }
            set found 1
            break
          }
        }
      }
    }
  }
  return $best
}

set clock_net [[$block findBTerm clk_core] getNet]
set width [group_width $group_rows]
set group 0
set dropped 0

foreach target $spare_targets {
  lassign $target x y half_x half_y
  set place [find_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($half_x * $dbu)}] [expr {round($half_y * $dbu)}] $width]
  if {$place eq ""} {
    puts "spare: no free site pair within the window of ($x, $y)"
    incr dropped
    continue
  }
  set prefix [format "spare_g%02d" $group]
  incr group
  lassign $place lower upper left
  lappend ::blocked [list $left [[$lower getBBox] yMin] [expr {$left + $width}] [[$upper getBBox] yMax]]

  # cells, fixed in place
  set counts [dict create]
  set ties {}
  set inputs {}
  set untouched {}
  foreach row [lrange $place 0 1] cells $group_rows {
    set x0 [lindex $place 2]
    set orient [$row getOrient]
    set bottom [[$row getBBox] yMin]
    foreach {master_name kind} $cells {
      set master [$db findMaster $master_name]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}[expr {[dict get $counts $kind] - 1}]"]
      $inst setOrient $orient
      $inst setLocation $x0 $bottom
      $inst setPlacementStatus FIRM
      incr x0 [$master getWidth]
      if {$kind ne "flop"} {
        lappend untouched $inst
      }
      if {$kind eq "tie"} {
        lappend ties $inst
      }
      if {$kind in {tie free}} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  # inputs on the tie cells, eight at most on each
  if {[llength $inputs] > $tie_fanout * [llength $ties]} {
    error "spare: $prefix has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "${prefix}_low[expr {$index / $tie_fanout}]"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $index [expr {$index + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index $tie_fanout
  }

  # The flops stay free until the tree is built, because the tree builder
  # stops on a sink it may not touch.
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
}

global_connect
puts "spare: $group groups of [expr {$width / double($dbu)}] um, $dropped targets without room"
