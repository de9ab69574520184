set build $::env(SYNTH_DIR)

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
set_thread_count $::env(THREADS)

# design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set overrides {}
foreach parameter $::env(PARAMETERS) {
  lappend overrides -parameter $parameter
}
read_rtl -top $::env(DESIGN) {*}$overrides {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# the rtl's own clock gates stay, including one held open by its test pin
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $build/stages
report_results > $build/results.txt
report_cell_usage -flat > $build/cells.txt
report_estimate > $build/estimate.txt
report_checks -path_count 20 > $build/paths.txt
write_netlist -flat $build/$::env(DESIGN).v
