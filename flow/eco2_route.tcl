# scratch routing of the change
# Every net that the change leaves alone is special in this session, with its wires as special shapes, so
# that the router treats them as fixed and routes only the change's nets.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_IN)

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS)/eco2_route_drc.rpt -verbose 1
write_def $::env(FLOW_OUT).def
