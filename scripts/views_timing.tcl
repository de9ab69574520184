# The session reads only the hand-off files and the kit's Liberty. The job file before it sets libs, netlist,
# top, spef, sdc, facts and, for a timing model, model, and names the paths that must stay out of reach.
set out [open $facts w]
proc fact {args} {
  puts $::out [join $args \t]
  flush $::out
}

# what the session can see
foreach path $hidden {
  fact visible $path [file exists $path]
}

# design
foreach lib $libs {
  read_liberty $lib
}
puts "@ netlist"
read_verilog $netlist
link_design $top
if {$spef ne ""} {
  puts "@ parasitics"
  read_spef $spef
}

# constraints
puts "@ constraints"
read_sdc $sdc
puts "@ checks"
sta::redirect_string_begin
check_setup -verbose
set gaps [string trim [sta::redirect_string_end]]
foreach line [split $gaps \n] {
  fact gap $line
}

# slack
fact setup [worst_slack -max]
fact hold [worst_slack -min]
report_checks -path_delay max -digits 1 -fields {slew cap} > [file rootname $facts]_setup.rpt
report_checks -path_delay min -digits 1 -fields {slew cap} > [file rootname $facts]_hold.rpt
foreach clock [all_clocks] {
  fact clock [get_name $clock] [get_property $clock period]
  foreach source [get_property $clock sources] {
    fact clock_source [get_name $clock] [get_full_name $source]
  }
}

# clock arrivals
# A sink's arrival is the mean of its early and late derated arrivals of the rising edge, in ps.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return -
  }
  format %.2f [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e12}]
}

set sinks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $macros} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set time [arrival $pin]
    fact macro_pin [get_full_name $pin] [get_property $cell ref_name] [get_name [lindex $clocks 0]] $time
    dict set sinks [get_full_name $pin] [list [get_name [lindex $clocks 0]] $time]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict set sinks [get_full_name $pin] [list [get_name [lindex $clocks 0]] [arrival $pin]]
  }
}
set by_clock {}
foreach {clock time} [concat {*}[dict values $sinks]] {
  if {$time ne "-"} {
    dict lappend by_clock $clock $time
  }
}
dict for {clock times} $by_clock {
  fact latency $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
}

# timing model
# Each port of the model gets its arcs by role. A port without arcs is looked up in the netlist, to tell an
# unread input or a constant from a fault of the model.
if {[info exists model]} {
  puts "@ model"
  read_liberty $model
  set cell [lindex [get_lib_cells -quiet */$top] 0]
  if {$cell eq ""} {
    error "$model holds no cell $top"
  }
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      fact model_port [get_name $port] [get_property $port direction]
    }
  }
  foreach set [$cell timing_arc_sets] {
    set from [$set from]
    fact arc [get_name [$set to]] [$set role] [expr {$from eq "NULL" ? "-" : [get_name $from]}]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {[get_property $port direction] eq "input"} {
      fact port $name input $value [llength [get_fanout -from $port -endpoints_only -flat]]
    } else {
      fact port $name output $value -
    }
  }
}

fact end
close $out
