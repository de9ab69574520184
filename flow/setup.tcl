# corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# design
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $::env(DESIGN)
} elseif {[file extension $::env(FLOW_IN)] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(FLOW_IN)
} else {
  read_db $::env(FLOW_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The notch is a third of the box, unless the core floorplan gives it a side of its own.
proc notch_of {side} {
  if {$::env(NOTCH_SIDE) ne ""} {
    return $::env(NOTCH_SIDE)
  }
  expr {$side / 3.0}
}

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops drop analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# cells
set_dont_use [concat $::env(DONT_USE) $::env(HOLD_CELLS)]

# constraints
# Every query in the constraints must find something, so that a constraint which matches nothing stops the flow.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::open_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::open_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::open_$query ::$query
  }
  if {$failed} {
    error $message
  }
}
read_constraints $::env(FUNC_SDC)

# checks
proc check_constraints {report} {
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "constraints leave gaps, see $report"
  }
}

proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

proc save_stage {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}
