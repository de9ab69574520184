source flow/setup.tcl
check_constraints $::env(REPORTS)/floorplan_constraints.rpt

# outline
# The L holds the cells and macros at the starting utilization and is 8/9 of its bounding box, whose
# side is a multiple of 0.81 um so that the notch, a third of it, ends on the row and site grid.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set l_area [expr {($cell_area + $::env(MACRO_AREA)) / $::env(UTILIZATION)}]
if {$::env(OUTLINE_SIDE) ne ""} {
  set side $::env(OUTLINE_SIDE)
} elseif {$::env(NOTCH_SIDE) ne ""} {
  set side [expr {ceil(sqrt($l_area + $::env(NOTCH_SIDE) ** 2) / 0.27) * 0.27}]
} else {
  set side [expr {ceil(sqrt($l_area * 9.0 / 8.0) / 0.81) * 0.81}]
}
set notch [notch_of $side]
set low [expr {$side - $notch}]
puts [format "outline: cells %.1f um2, L %.1f um2, box %.2f um, notch %.2f um" $cell_area $l_area $side $notch]

set outline [list 0 0 $side 0 $side $side $notch $side $notch $low 0 $low]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The grid builder drops a rail that lies on the inner edge of the polygon, so the row just below the notch
# starts at the notch's east edge, which leaves its upper rail inside the L.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == round($low * $dbu) && [$box xMin] < round($notch * $dbu)} {
    set site [$row getSite]
    set step [$site getWidth]
    set start [expr {round($notch * $dbu)}]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {([$box xMax] - $start) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $count $step
  }
}

# notch keep-out
# The notch belongs to the ITLB and L1-I tags, so it gets no rows, no cells and no wires on any layer. The
# obstructions stand 0.1 um back from the L so that the rails of the rows along its edges stay whole.
create_blockage -region [list 0 $low $notch $side]
set inner [expr {round(0.1 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    0 [expr {round($low * $dbu) + $inner}] [expr {round($notch * $dbu) - $inner}] [expr {round($side * $dbu)}]
}

# routing layers
# M1 holds the cells' pins and rails and M8 and M9 carry power, so signals route on M2 to M7.
set_routing_layers -signal M2-M7

save_stage
