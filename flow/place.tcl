source flow/setup.tcl

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Spare islands are legalized and topped up where legalization left a cell out of reach, then get their clock
# gates, all ahead of stitching, so that every spare flop is on a chain.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source flow/spares.tcl
  detailed_placement
  for {set round 0} {$round < 3 && [spare_cover] > 0} {incr round} {
    detailed_placement
  }
  spare_gates
  detailed_placement
}

source flow/stitch.tcl

# port buffers
# Port buffering passes over scan_en because case analysis holds it, so it gets a buffer of its own here and
# its tree from the repair of case ports below.
buffer_ports -buffer_cell $::env(PORT_BUFFER)
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell $::env(PORT_BUFFER) \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# Setup repair rebuilds logic cones and took port buffers into them, which left ports driving logic, so each
# port's net and buffer are kept as inserted.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  set_dont_touch $net
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
}

# repair
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  spare_cover 0
}
check_placement
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# timing at the slow corner
estimate_parasitics -placement
check_constraints $::env(REPORTS)/place_constraints.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS)/place_hold.rpt
report_cell_usage -verbose > $::env(REPORTS)/place_cells.rpt

# figures
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set metrics [open $::env(REPORTS)/place_metrics.txt w]
puts $metrics "wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $metrics "tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts $metrics "hold_ps [format %.1f [worst_slack -min -corner fast]]"
puts $metrics "cells $cells"
puts $metrics "cell_area_um2 [format %.0f $area]"
close $metrics

# netlist and database
write_verilog -remove_cells $::env(TAP_CELL) $::env(FLOW_OUT).v
save_stage
