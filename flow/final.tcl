set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# layout and netlist
save_stage
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FLOW_OUT).v
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef
drt::check_drc -output_file $::env(REPORTS)/final_check_drc.rpt

# parasitics
extract_routed $::env(FLOW_OUT).spef

# reports at both corners
report_clock_arrivals $::env(REPORTS)/final_clock.rpt
report_stage final
report_clock_min_period > $::env(REPORTS)/final_period.rpt
write_metrics final [list drc [markers $::env(REPORTS)/final_check_drc.rpt]]
