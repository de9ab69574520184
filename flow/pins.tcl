source flow/setup.tcl

set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch [notch_of $side]

proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $found
}

proc macro_span {masters axis} {
  set low 1e9
  set high -1e9
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      set low [expr {min($low, [$box ${axis}Min] / double($dbu))}]
      set high [expr {max($high, [$box ${axis}Max] / double($dbu))}]
    }
  }
  list $low $high
}

# Pins of one group are spread evenly along an edge between two points, in name order.
proc spread {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set side [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $side $along] -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -force_to_die_boundary }
    }
    incr index
  }
}

# west edge
# The clock, first of the west ports, enters at half the box height, where the far north-east and south-east
# sinks are equally far.
# Fetch pins take the edge between the BTB banks and the notch, split around the clock.
set btb_top [lindex [macro_span fakeram_256x64 y] 1]
set clock_y [expr {$side / 2.0}]
place_pin -pin_name [lindex $::env(PINS_WEST) 0] -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
set fetch [ports_like [lrange $::env(PINS_WEST) 1 end]]
set below [expr {int(round([llength $fetch] * ($clock_y - $btb_top) / ($side - $notch - $btb_top)))}]
spread [lrange $fetch 0 $below-1] west [expr {$btb_top + 2}] [expr {$clock_y - 1}]
spread [lrange $fetch $below end] west [expr {$clock_y + 1}] [expr {$side - $notch - 2}]

# south edge
# Retire, reset and scan pins lie east of the retire queue, clear of the macros flush with the edge.
set queue_right [lindex [macro_span fakeregfile_64x64 x] 1]
spread [ports_like $::env(PINS_SOUTH)] south [expr {$queue_right + 2}] [expr {$side - 2}]

# east edge
# Snoop, AXI and phase pins lie below the footprint slots.
set slot_bottom [lindex [macro_span $::env(SLOT_MACRO) y] 0]
spread [ports_like $::env(PINS_EAST)] east 2 [expr {$slot_bottom - 2}]

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage
