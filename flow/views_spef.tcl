# layout
# The kit's via resistances are given in the Liberty's units, so the corner's Liberty is read before them.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction rules by corner
# The kit has one set of rules, so the slow and the fast corner read the same file.
set rules [dict create \
  slow $::env(PLATFORM_DIR)/rcx_patterns.rules \
  fast $::env(PLATFORM_DIR)/rcx_patterns.rules]
if {![dict exists $rules $::env(CORNER)]} {
  error "no extraction rules for corner $::env(CORNER)"
}

# parasitics
# With its default depth of surroundings the router's extractor reads 7% more wire capacitance than sign-off's
# from the same rules, 28 ps of setup at SS on release 1.4's change. One layer each way brings the worst slack
# of that layout and of the block with spare cells within 1.5 ps of sign-off's at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rules $::env(CORNER)] -context_depth 1
write_spef $::env(FLOW_OUT)
