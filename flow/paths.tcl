# paths by cause
# Reports the worst path to each failing endpoint at the slow corner, or to the PATHS_LIMIT worst endpoints
# when none fails, with the figures that sort it by cause. With PATHS_PLACE = 1 the scan database is placed
# first exactly as the placement stage places it, with its port buffers, so that the paths are those that
# placement hands to timing repair. The database is read only; nothing is saved.
if {[info exists ::env(PATHS_CLOCKS)] && $::env(PATHS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
source flow/setup.tcl

if {[info exists ::env(PATHS_PLACE)] && $::env(PATHS_PLACE)} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)
  buffer_ports -buffer_cell $::env(PORT_BUFFER)
}
if {[info exists ::env(PATHS_CLOCKS)] && $::env(PATHS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# A routed stage is timed with the parasitics that the router wrote beside it.
set spef [file rootname $::env(FLOW_IN)].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set limit $::env(PATHS_LIMIT)
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 \
  -sort_by_slack -slack_max 0]
set failing [llength $ends]
if {$failing == 0} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 \
    -sort_by_slack]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return reg
}

proc pin_xy {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each path is summed as wire delay (from a driver's output to the next input), buffer and inverter delay,
# macro clock to output, and logic gate delay, with the gates' threshold flavours counted. The gate delay
# includes the launching register's clock to output, which is not counted among the gates.
set out [open $::env(PATHS_OUT) w]
puts $out [format "# %s, slow corner, %s clocks: %d failing endpoints%s" $::env(FLOW_IN) \
  [expr {[info exists ::env(PATHS_CLOCKS)] ? $::env(PATHS_CLOCKS) : "ideal"}] $failing \
  [expr {$failing ? "" : ", the $limit worst listed"}]]
puts $out [join {slack_ps group start_kind end_kind data_ps wire_ps buffer_ps macro_ps gate_ps gates lvt rvt slvt distance_um startpoint endpoint} "\t"]
foreach end $ends {
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set wire 0.0
  set buffer 0.0
  set macro 0.0
  set gate 0.0
  set gates 0
  array set vt {L 0 R 0 SL 0}
  set previous ""
  set first 1
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous eq ""} {
      # A path from a macro starts at its output, whose arrival is the macro's clock to output, with its
      # clock latency when clocks are propagated. A register's starts at its clock pin, a port's at the port.
      if {[pin_kind $pin] eq "macro"} {
        set macro $time
        set first 0
      }
    } else {
      set step [expr {$time - $previous}]
      if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [get_property [get_property $pin instance] ref_name]
        if {$first && [pin_kind $pin] eq "macro"} {
          set macro [expr {$macro + $step}]
        } elseif {$first} {
          set gate [expr {$gate + $step}]
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
          set buffer [expr {$buffer + $step}]
        } else {
          set gate [expr {$gate + $step}]
          incr gates
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
          incr vt($flavour)
        }
        set first 0
      }
    }
    set previous $time
  }
  set data [expr {$wire + $buffer + $macro + $gate}]
  lassign [pin_xy $start] x0 y0
  lassign [pin_xy $endpoint] x1 y1
  set group [get_property [get_property $end endpoint_clock] full_name]
  puts $out [join [list [format %.1f [get_property $end slack]] $group [pin_kind $start] [pin_kind $endpoint] \
    [format %.1f $data] [format %.1f $wire] [format %.1f $buffer] [format %.1f $macro] [format %.1f $gate] \
    $gates $vt(L) $vt(R) $vt(SL) [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
    [get_full_name $start] [get_full_name $endpoint]] "\t"]
}
close $out
puts "paths: $failing failing endpoints, written to $::env(PATHS_OUT)"
