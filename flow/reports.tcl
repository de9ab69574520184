# clock arrivals
# The arrival of the rising edge at every register and macro clock pin of a corner, midway between the
# early and late derated values, as {clock {pin ps}}.
proc clock_arrivals {corner} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
        dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $found
}

proc is_macro_pin {pin} {
  [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] isBlock
}

proc report_clock_arrivals {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    dict for {clock pins} [clock_arrivals $corner] {
      set flops {}
      set macros {}
      dict for {pin time} $pins {
        if {[is_macro_pin $pin]} {
          lappend macros $time
        } else {
          lappend flops $time
        }
      }
      set all [concat $flops $macros]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      puts $report [format "%-5s %-9s pins %5d  latency %6.1f to %6.1f ps  skew %5.1f ps" \
        $corner $clock [llength $all] $low $high [expr {$high - $low}]]
      if {[llength $macros]} {
        puts $report [format "%-5s %-9s flops %4d  %6.1f to %6.1f ps, macro pins %2d  %6.1f to %6.1f ps" \
          $corner $clock [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] \
          [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
    }
  }
  puts $report ""
  puts $report "macro clock pins at the slow corner"
  dict for {clock pins} [clock_arrivals slow] {
    dict for {pin time} $pins {
      if {[is_macro_pin $pin]} {
        puts $report [format "  %-60s %-9s %6.1f ps" $pin $clock $time]
      }
    }
  }
  close $report
}

# stage figures
# Cell counts and areas leave out macros, taps and fill. Hold buffers are the delay cells and the buffers
# that hold repair names hold*.
proc write_metrics {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL) || [string match FILLER* $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match HB* $name] || [string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set metrics [open $::env(REPORTS)/${stage}_metrics.txt w]
  puts $metrics "wns_ps [format %.1f [worst_slack -max -corner slow]]"
  puts $metrics "tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
  puts $metrics "hold_slow_ps [format %.1f [worst_slack -min -corner slow]]"
  puts $metrics "hold_ps [format %.1f [worst_slack -min -corner fast]]"
  puts $metrics "cells $cells"
  puts $metrics "cell_area_um2 [format %.0f $area]"
  puts $metrics "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $metrics "hold_cells $hold_cells"
  puts $metrics "hold_area_pct [format %.2f [expr {100.0 * $hold_area / $area}]]"
  foreach {key value} $extra {
    puts $metrics "$key $value"
  }
  close $metrics
}

proc report_stage {stage} {
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS)/${stage}_hold.rpt
  report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $::env(REPORTS)/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_limits.rpt
  report_cell_usage -verbose > $::env(REPORTS)/${stage}_cells.rpt
}

# routed parasitics
# The kit has one set of extraction rules. Each corner still reads the file under its own name, because a
# single reading for both left the fast corner's hold a few ps off.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Design-rule and congestion reports list one marker each under a "violation type" line.
proc markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match violation* [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}
