set ::clock_tree_built 1
source flow/setup.tcl

# the change mapped onto spares
source $::env(ECO_PLAN).tcl

foreach name $eco_new_nets {
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}

# Spares and tie nets are dont_touch from the base, and the flag is lifted only where a pin is rewired.
proc rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: $inst_name or $net_name not found"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

foreach entry $eco_gates {
  rewire {*}$entry
}
foreach entry $eco_moves {
  rewire {*}$entry
}

# The nets that the change touches lose their wires, to be routed again on the allowed layers alone.
foreach name $eco_rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: islands $eco_islands, [llength $eco_gates] spare pins, [llength $eco_moves] loads moved,\
  [llength $eco_rerouted] nets to route"
save_stage
