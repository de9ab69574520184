set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

# layout and netlist
save_stage
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FLOW_OUT).v
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT).lef

# obstructions of the abstract
# The abstract obstructs the whole bounding box, and a little past its south and north edges. The notch
# belongs to the core's floorplan, so each obstruction is cut to the two rectangles of the L.
set side $::env(OUTLINE_SIDE)
set notch [notch_of $side]
set low [expr {$side - $notch}]
set parts [list [list 0 0 $side $low] [list $notch $low $side $side]]
set file [open $::env(FLOW_OUT).lef]
set text [read $file]
close $file
set cut {}
set inside 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  }
  if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach part $parts {
      lassign $part px0 py0 px1 py1
      set cx0 [expr {max($x0, $px0)}]
      set cy0 [expr {max($y0, $py0)}]
      set cx1 [expr {min($x1, $px1)}]
      set cy1 [expr {min($y1, $py1)}]
      if {$cx1 > $cx0 && $cy1 > $cy0} {
        lappend cut [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $cx0 $cy0 $cx1 $cy1]
      }
    }
  } else {
    lappend cut $line
  }
}
set file [open $::env(FLOW_OUT).lef w]
puts -nonewline $file [join $cut \n]
close $file
drt::check_drc -output_file $::env(REPORTS)/final_check_drc.rpt

# parasitics
extract_routed $::env(FLOW_OUT).spef

# reports at both corners
report_clock_arrivals $::env(REPORTS)/final_clock.rpt
report_stage final
report_clock_min_period > $::env(REPORTS)/final_period.rpt
write_metrics final [list drc [markers $::env(REPORTS)/final_check_drc.rpt]]
