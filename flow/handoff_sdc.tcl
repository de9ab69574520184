# layout at both corners
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(FLOW_IN)].spef
}
set ::clock_tree_built 1

namespace eval handoff {
  variable lines {}
  variable blank 0
  variable width 110
  variable queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_propagated_clock set_case_analysis
    set_logic_zero set_logic_one set_timing_derate set_driving_cell set_drive set_input_transition set_load
    set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay set_min_delay
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path set_units}
}

# output lines
proc handoff::emit {text} {
  variable lines
  variable blank
  if {$blank && [llength $lines]} {
    lappend lines ""
  }
  set blank 0
  lappend lines $text
}

# Objects become one query by name. A name stands bare in the braces wherever Tcl reads it back unchanged, so
# that a bus bit needs no braces of its own.
proc handoff::word {value} {
  variable queries
  if {[catch {llength $value} count] || $count == 0} {
    return [list $value]
  }
  set kind ""
  set names {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $queries $type]} {
      return [list $value]
    }
    if {$kind ne "" && $type ne $kind} {
      error "an argument holds both $kind and $type objects, which one query cannot name"
    }
    set kind $type
    dict set names [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}] 1
  }
  set bare {}
  foreach name [lsort -dictionary [dict keys $names]] {
    lappend bare [expr {[regexp {[\s{}\\"]} $name] ? [list $name] : $name}]
  }
  return "\[[dict get $queries $kind] \{[join $bare " "]\}\]"
}

# Long commands break between names with a backslash and newline, which Tcl joins again even inside braces.
proc handoff::line {words} {
  variable width
  set pieces {}
  foreach word $words {
    set parts [split $word " "]
    if {[string match {\[get_*} $word] && [llength $parts] > 1} {
      set parts [concat [list "[lindex $parts 0] [lindex $parts 1]"] [lrange $parts 2 end]]
    }
    lappend pieces {*}$parts
  }
  set text ""
  set column 0
  foreach piece $pieces {
    if {$column > 0 && $column + [string length $piece] + 1 > $width} {
      append text " \\\n   "
      set column 3
    }
    if {$column > 0} {
      append text " "
      incr column
    }
    append text $piece
    incr column [string length $piece]
  }
  return $text
}

# comments of the writer
proc handoff::note {text} {
  variable width
  set line "#"
  foreach piece [split $text " "] {
    if {[string length $line] + [string length $piece] + 1 > $width} {
      emit $line
      set line "#"
    }
    append line " " $piece
  }
  emit $line
}

# Only commands of the constraints themselves are written, not those that a procedure runs for them.
proc handoff::wrap {command} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::handoff::real_COMMAND {*}$args]]
    if {[info level] == 1} {
      ::handoff::record COMMAND $args
    }
    return $result
  }]
}

proc handoff::record {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  emit [line $words]
  if {$command in {create_clock create_generated_clock}} {
    set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
    emit "set_propagated_clock \[get_clocks \{$name\}\]"
  }
}

foreach command $handoff::commands {
  if {[info commands ::$command] ne ""} {
    handoff::wrap $command
  }
}

# clock references
# A budget's reference pin is the register that the budget procedure of the constraints picks. Its arrival and the mean
# arrival of the clock's registers are written beside it, so that a timer without reference pins can take the
# budget against the clock at the port plus that arrival.
proc handoff::arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc handoff::reference {clock words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "the budgets of $clock would count from the ideal clock, because no reference pin was found"
  }
  set pin [lindex $words $at+1]
  set figures {}
  set means {}
  foreach corner {slow fast} {
    lappend figures [format "%.1f ps at %s" [arrival $pin $corner] $corner]
    lappend means [format %.1f [mean_clock_arrival $clock $corner]]
  }
  note "Budgets on $clock count from the clock arrival at [get_full_name $pin], the register nearest the mean:\
    [join $figures { and }], against register means of [join $means { and }] ps."
}

proc handoff::watch_procedure {} {
  if {[info commands ::at_mean_arrival] eq "" || [info commands ::handoff::real_at_mean_arrival] ne ""} {
    return
  }
  rename ::at_mean_arrival ::handoff::real_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::handoff::real_at_mean_arrival $clock]
    ::handoff::reference $clock $words
    return $words
  }
}

# constraints
set sdc_file [open $::env(MODE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file

handoff::emit "# Generated by flow/handoff_sdc.tcl from $::env(MODE_SDC) and the final layout. Do not edit."
handoff::emit "# Times are in ps and loads in fF. Clocks are propagated, because the file is for the routed block."
set handoff::blank 1
set pending ""
foreach text [split $sdc_text \n] {
  if {$pending eq ""} {
    if {[string trim $text] eq ""} {
      set handoff::blank 1
      continue
    }
    if {[string index [string trimleft $text] 0] eq "#"} {
      handoff::emit [string trimleft $text]
      continue
    }
  }
  append pending $text \n
  if {![info complete $pending]} {
    continue
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $pending] 1]
  if {$command ni [concat $handoff::commands set source]} {
    error "$::env(MODE_SDC): $command cannot be written back as a constraint"
  }
  uplevel #0 $pending
  handoff::watch_procedure
  set pending ""
}
if {$pending ne ""} {
  error "$::env(MODE_SDC) ends inside a command"
}

set out [open $::env(FLOW_OUT) w]
puts $out [join $handoff::lines \n]
close $out
puts "wrote $::env(FLOW_OUT), [llength $handoff::lines] lines"
