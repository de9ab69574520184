# The change's layout is the spliced DEF of the scratch routing, read as the stage's database.
set ::env(FLOW_IN) $::env(ECO_SPLICED)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

save_stage
drt::check_drc -output_file $::env(REPORTS)/eco2_check_drc.rpt
set violations [markers $::env(REPORTS)/eco2_check_drc.rpt]
extract_routed $::env(FLOW_OUT).spef
report_clock_arrivals $::env(REPORTS)/eco2_clock.rpt
report_stage eco2
write_metrics eco2 [list drc $violations]
