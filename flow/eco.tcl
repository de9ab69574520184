set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M5-M7 $::env(ROUTE_ADJUSTMENT_HIGH)

# routed parasitics
# The router's own extraction is read unless a sign-off run's parasitics are named in ECO_SPEF.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  set spef [file rootname $::env(FLOW_IN)].spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# misses
# Slew and load limits are counted with the scan enable free, because its tree is constant in both modes
# and shows no slew otherwise.
set setup [worst_slack -max -corner slow]
set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: setup %.1f ps, hold %.1f ps, margins %s and %s ps, %d slew and load misses" $setup $hold \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $limits]

if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $limits > 0} {
  remove_fillers

  # Cells that stand keep their places. Only cells that the repair adds or resizes are legalized, and only
  # their nets are routed again.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # repair
  # Slew and load are repaired with the scan enable free as well, the way they are counted above, because
  # setup repair may have resized the enable's tree, which case analysis hides from it.
  global_route -start_incremental
  repair_design -case_ports -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # changed nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # route
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  check_supplies
}

# The database is saved before extraction, which drops the router's patches.
save_stage
drt::check_drc -output_file $::env(REPORTS)/eco_check_drc.rpt
set violations [markers $::env(REPORTS)/eco_check_drc.rpt]

# timing after the repair
extract_routed $::env(FLOW_OUT).spef
report_clock_arrivals $::env(REPORTS)/eco_clock.rpt
report_stage eco
write_metrics eco [list drc $violations]
