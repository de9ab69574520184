source flow/setup.tcl
source flow/reports.tcl

# clock wires
# Clock wires are estimated as M5, where the branches run, because the kit's general clock value is near M2's
# resistance and would overbuild the tree. Trunk and branches route on M5 to M7, leaf nets on the signal layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# macro clock pins
# The SRAM clock pins leave the clock net while the tree is built, or the builder gives them a macro tree of
# their own that arrives far from the registers. They join the register tree again below.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
    $iterm disconnect
  }
}
puts "macro clock pins: [llength [concat {*}[dict values $macro_pins]]] on [dict size $macro_pins] macros"

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only
report_cts -out_file $::env(REPORTS)/cts_tree.rpt

# gated subtrees
# Every net behind a clock gate, the AXI divider's included, is kept apart, so that no macro joins a branch
# that a gate can stop.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
for {set index 0} {$index < [llength $gated_nets]} {incr index} {
  foreach iterm [[lindex $gated_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst getFirstOutput] getNet]
    }
  }
}

# core leaf buffers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {$net in $gated_nets} continue
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
puts "core leaf buffers: [llength $leaves]"

# macros onto the register tree
# Each macro gets a buffer of its own at its clock pins, fed from the input net of the nearest core leaf
# buffer, so that it is clocked with that leaf's registers and its 25 fF pin stays off the leaf's own net.
# The buffer is larger than a leaf because some macros lie 70 um from the nearest leaf.
set index 0
dict for {macro iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::env(CTS_MACRO_BUFFER)] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + round(1.0 * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(3.0 * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%-50s leaf %-22s %5.1f um away" [$macro getName] [$nearest getName] [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# constraints on the tree
# Port budgets count from the mean register arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS)/cts_clock_before_repair.rpt

# timing repair
# The delay cells are free only while hold is repaired, because setup repair would take them as small
# buffers. Hold goes first so that setup repair finds the padding in place.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
check_supplies

# reports
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS)/cts_clock.rpt
report_stage cts
write_metrics cts

save_stage
