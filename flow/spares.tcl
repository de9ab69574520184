# spare cell islands
# Islands stand on a grid of SPARE_PITCH um over the logic as global placement left it. A tile with logic
# gets one island at its centre, or at the centre of its logic when the centre falls on a macro, and a tile
# with more than SPARE_DENSE times the median count of cells gets a second. Any cell or macro pin still further
# than SPARE_REACH um from an island then gets one of its own. Detailed placement legalizes the islands with the
# rest, which moves them a few sites at most.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x + $pitch - 1) / $pitch}]

# logic by tile
set macros {}
set cells {}
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {[$master getName] eq $::env(TAP_CELL)} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  lappend cells [list $x $y]
  set tile [expr {(($y - $core_y) / $pitch) * $columns + ($x - $core_x) / $pitch}]
  if {[dict exists $tiles $tile]} {
    lassign [dict get $tiles $tile] count sum_x sum_y
    dict set tiles $tile [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  } else {
    dict set tiles $tile [list 1 $x $y]
  }
}

proc on_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set counts {}
dict for {tile entry} $tiles {
  lappend counts [lindex $entry 0]
}
set counts [lsort -integer $counts]
set median [lindex $counts [expr {[llength $counts] / 2}]]

# island sites
set sites {}
dict for {tile entry} $tiles {
  lassign $entry count sum_x sum_y
  set x0 [expr {$core_x + ($tile % $columns) * $pitch}]
  set y0 [expr {$core_y + ($tile / $columns) * $pitch}]
  set centres [list [list [expr {$x0 + $pitch / 2}] [expr {$y0 + $pitch / 2}]]]
  if {$count > $::env(SPARE_DENSE) * $median} {
    set centres [list [list [expr {$x0 + $pitch / 4}] [expr {$y0 + $pitch / 4}]] \
      [list [expr {$x0 + 3 * $pitch / 4}] [expr {$y0 + 3 * $pitch / 4}]]]
  }
  foreach centre $centres {
    lassign $centre x y
    if {[on_macro $x $y]} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    }
    lappend sites [list $x $y]
  }
}

# cover the rest
# Clock and hold buffers that come later gather at the macro pins, where global placement left no logic, so the
# pins count as cells here.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend cells [list $x $y]
    }
  }
}
foreach cell $cells {
  lassign $cell x y
  set near 0
  foreach site $sites {
    if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend sites $cell
  }
}

# rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

proc row_at {y} {
  set best [lindex $::rows 0]
  foreach row $::rows {
    if {[lindex $row 0] <= $y} {
      set best $row
    }
  }
  return $best
}

# island cells
# Every input of an island hangs on the island's tie cell, and every output stays open. The gates are kept
# from repair, while the flops are left free for the clock tree, and join the core clock, scan_en and, once
# stitched, a scan chain.
set database [$block getDataBase]
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island 0
set spares 0
foreach site $sites {
  lassign $site x y
  lassign [row_at $y] row_y row_x0 row_x1 orient
  set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]

  set tie_master [$database findMaster $::env(SPARE_TIE)]
  set tie [odb::dbInst_create $block $tie_master spare_${island}_tie0]
  set tie_net [odb::dbNet_create $block spare_${island}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]

  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind name number
    set master [$database findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name not found"
    }
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
      incr spares
    }
  }

  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {![string match *flop* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]
  incr island
}
global_connect
puts "spare islands: $island, spare cells: $spares, logic tiles: [dict size $tiles], median cells a tile: $median"
