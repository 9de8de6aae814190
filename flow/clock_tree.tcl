source [file join [file dirname [info script]] macro_clock.tcl]

# The lifetime current of the clk_core trunk is not checked wire by wire, so
# the trunk from the pin to the first buffer tier, and the long runs of the
# SRAM branch, are routed at twice the minimum width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clk_core
foreach column [dict keys $::macro_branches] {
  assign_ndr -ndr clock_trunk -net $column
}

# spare flops are sinks of the built tree and stay as they are
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The BIST request's port buffer is kept. Under its 4.0 ns bound, setup
# repair took it out, which left the port driving the synchronizer directly.
foreach iterm [[[ord::get_db_block] findNet test_mbist_en] getITerms] {
  [$iterm getInst] setDoNotTouch 1
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(PSE_FLOW_SDC)

# Hold into the SRAMs is repaired to 0.1 ns more than elsewhere. The flop
# that launches into a macro sits on the register tree, which the flow reads
# about 0.06 ns later than sign-off does at the fast corner, so the sample
# banks' data inputs ended under +0.02 ns at sign-off.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_clock_uncertainty -hold 0.15 [get_pins -of_objects $macros -filter "name =~ A*CLK"]

# Registers that capture an input port get 0.05 ns more hold margin. With the
# flow's margin alone the sample inputs ended at +0.043 ns at the fast corner
# in sign-off, under the +0.068 ns of release 1.2.
# The registers are found through the port buffers and any repeaters.
set port_clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(smp_|s_axil_|pt_in)} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend port_clock_pins "[$inst getName]/CLK"
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "hold margin: [llength $port_clock_pins] clock pins of registers behind the data inputs"
set_clock_uncertainty -hold 0.1 [get_pins $port_clock_pins]

# The trunk's first-tier buffers keep two sites clear on each side, so that
# the trunk's wide stubs and their vias have room beside the input pins.
set trunk_loads {}
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  lappend trunk_loads [[$iterm getInst] getName]
}
set_placement_padding -instances [get_cells $trunk_loads] -left 2 -right 2

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] unloaded_cells.tcl]
