# design
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]

# constraints
# The port budgets count from the mean register arrival, which needs the tree, so the flag is set first.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # The timer sees extracted parasitics only through a SPEF, so they are written and read back.
  set spef [file rootname $::env(ARRIVALS)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  # Unrouted clock wires are taken as M5, where the branches run.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}
sta::find_timing_cmd 1

# sinks
# Macro clock pins are taken from the clocks that reach them, because a register file's write clock has no
# register arc in its Liberty.
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  dict set macros [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend macro_pins $pin
    }
  }
}
set flops {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend flops $pin
  }
}

# clock gates above each sink
# A sink's clock net is followed back through buffers and inverters to the port, and every clock gate on the
# way is listed, nearest first.
set gates_above {}
proc gates_above {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $::gates_above $name]} {
    return [dict get $::gates_above $name]
  }
  set gates {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      set gates [list [string map {\\ {}} [$inst getName]] {*}[gates_above [[$inst findITerm CLK] getNet]]]
    } elseif {[regexp {^(BUF|CKBUF|HB\dxp67|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
      set gates [gates_above [[$inst findITerm A] getNet]]
    }
  }
  dict set ::gates_above $name $gates
  return $gates
}

# sinks in the layout
# The timed sinks are held to a count taken from the cells alone, without the timer: every cell with a CLK
# pin other than a clock gate, and every macro pin whose name ends in clk.
set inventory {flop 0 macro 0 gate 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[regexp {clk$} [$mterm getName]]} {
        dict incr inventory macro
      }
    }
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    dict incr inventory [expr {[regexp {^ICG} [$master getName]] ? "gate" : "flop"}]
  }
}

# arrivals
# Each sink's rising-edge arrival is the mean of its early and late derated arrivals.
set out [open $::env(ARRIVALS) w]
puts $out "layout\t$::env(LAYOUT)"
puts $out "corner\t$::env(CORNER)"
puts $out "parasitics\t$parasitics"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}
set fanout {}
foreach {kind pins} [list flop $flops macro $macro_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      puts $out "unclocked\t$name\t$cell"
      continue
    }
    set net [get_nets -of_objects $pin]
    dict incr fanout [get_full_name $net]
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      puts $out "unclocked\t$name\t$cell"
      continue
    }
    set arrival [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e12}]
    set gates [join [gates_above [[sta::sta_to_db_pin $pin] getNet]] ,]
    foreach clock $clocks {
      puts $out [format "sink\t%s\t%s\t%s\t%s\t%.2f\t%s" [get_name $clock] $kind $name $cell $arrival \
        [expr {$gates eq "" ? "-" : $gates}]]
    }
  }
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $fanout] widest_net widest
puts $out "fanout\t$widest\t$widest_net"
dict for {kind count} $inventory {
  puts $out "inventory\t$kind\t$count"
}
puts $out "end"
close $out
