# spare cell islands
# Islands stand on a lattice whose points are SPARE_REACH um apart along both diagonals, so that the diamonds
# of that radius around them tile the core. A lattice point with logic or free rows in its diamond gets an
# island, at the cell or free row of the diamond nearest to the point. A point whose diamond holds more than
# SPARE_DENSE times the median count of cells gets a second island, nearest to the centre of its logic. Any cell or row
# still further than SPARE_REACH um from an island then gets one of its own. The rows count because port,
# clock, repair and hold buffers come later, also where global placement left no logic. Detailed placement
# legalizes the islands with the rest, which moves them a few sites at most.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set cover [expr {round($::env(SPARE_COVER) * $dbu)}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc on_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# nearest lattice point, as {m n} with m + n even
proc lattice_point {x y} {
  set u [expr {double($x - $::core_x) / $::reach}]
  set v [expr {double($y - $::core_y) / $::reach}]
  set best {}
  set distance inf
  foreach m [list [expr {int(floor($u))}] [expr {int(ceil($u))}]] {
    foreach n [list [expr {int(floor($v))}] [expr {int(ceil($v))}]] {
      if {($m + $n) % 2} continue
      set gap [expr {abs($u - $m) + abs($v - $n)}]
      if {$gap < $distance} {
        set distance $gap
        set best [list $m $n]
      }
    }
  }
  return $best
}

# logic and free rows by lattice point
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$master getName] eq $::env(TAP_CELL)} continue
  lassign [$inst getLocation] x y
  lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
set rows_free {}
set step [expr {round(4 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / [[$row getSite] getHeight]) % 4} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![on_macro $x $y]} {
      lappend rows_free [list $x $y]
    }
  }
}

set points [dict create]
set members [dict create]
foreach cell $cells {
  set key [lattice_point {*}$cell]
  dict lappend members $key $cell
  if {[dict exists $points $key]} {
    lassign [dict get $points $key] count sum_x sum_y
    dict set points $key [list [incr count] [expr {$sum_x + [lindex $cell 0]}] [expr {$sum_y + [lindex $cell 1]}]]
  } else {
    dict set points $key [list 1 {*}$cell]
  }
}
foreach sample $rows_free {
  set key [lattice_point {*}$sample]
  dict lappend members $key $sample
  if {![dict exists $points $key]} {
    dict set points $key [list 0 {*}$sample]
  }
}

set counts {}
dict for {key entry} $points {
  if {[lindex $entry 0] > 0} {
    lappend counts [lindex $entry 0]
  }
}
set counts [lsort -integer $counts]
set median [lindex $counts [expr {[llength $counts] / 2}]]

# island sites
# A site goes to the cell or free row of its diamond nearest to where it should stand, so that it lies on a
# row and off the macros.
proc nearest_member {key x y} {
  set best {}
  set distance inf
  foreach point [dict get $::members $key] {
    set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $point
    }
  }
  return $best
}

set sites {}
dict for {key entry} $points {
  lassign $key m n
  lassign $entry count sum_x sum_y
  lappend sites [nearest_member $key [expr {$core_x + $m * $reach}] [expr {$core_y + $n * $reach}]]
  if {$count > $::env(SPARE_DENSE) * $median} {
    lappend sites [nearest_member $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# cover the rest
foreach point [concat $cells $rows_free] {
  lassign $point x y
  set near 0
  foreach site $sites {
    if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend sites $point
  }
}

# rows
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

proc row_at {x y} {
  set level [lindex $::rows 0 0]
  foreach row $::rows {
    if {[lindex $row 0] <= $y} {
      set level [lindex $row 0]
    }
  }
  set best {}
  set distance inf
  foreach row $::rows {
    lassign $row row_y x0 x1
    if {$row_y != $level} continue
    set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $row
    }
  }
  return $best
}

# island cells
# Every input of an island hangs on the island's tie cell, and every output stays open. The gates are kept
# from repair, while the flops are left free for the clock tree. A flop's clock comes from a spare clock gate
# (spare_gates below), its scan enable from scan_en, and its scan input from the chain that stitching threads
# through it. An island stands in two rows, half its cells in each, so that it fits between macros.
set database [$block getDataBase]
set scan_enable [[$block findBTerm scan_en] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc make_island {island x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [$::database findMaster $::env(SPARE_TIE)] spare_${island}_tie0]
  set tie_net [odb::dbNet_create $block spare_${island}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind name number
    set master [$::database findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name not found"
    }
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          continue
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $::scan_enable
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  set half [expr {([llength $members] + 1) / 2}]
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] \
    level [list $y [expr {$y + $::row_height}]] {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    lassign [row_at $x $level] row_y row_x0 row_x1 orient
    set left [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $::site_width) * $::site_width}]
    set left [expr {max($row_x0, min($left, $row_x1 - $width))}]
    foreach inst $part {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
      if {![string match *flop* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  return [expr {[llength $members] - 1}]
}

set island 0
set spares 0
set report [open $::env(REPORTS)/spare_sites.txt w]
foreach site $sites {
  puts $report "spare_$island [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]"
  incr spares [make_island $island {*}$site]
  incr island
}
close $report
global_connect
puts "spare islands: $island, spare cells: $spares, lattice points: [dict size $points], median cells a point: $median"

# cover after legalization
# Legalization can push an island, or some of its cells, out of a narrow channel. Every cell further than
# SPARE_COVER um from the nearest spare of some kind then gets an island of its own. The rounds run after the
# first legalization, ahead of the spare clock gates and of stitching, so that their flops are clocked and
# stitched like the rest. With add set to 0, the procedure only counts such cells, after the last legalization.
# Only cells that lie further than SPARE_COVER less 8 um from every tie cell are measured kind by kind.
proc spare_cover {{add 1}} {
  set block [ord::get_db_block]
  set ties {}
  set kinds [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
    lassign [$inst getLocation] x y
    set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    if {[regexp {^spare_[0-9]+_tie0$} [$inst getName]]} {
      lappend ties $point
    } elseif {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName]]} {
      dict lappend kinds [lindex [split [$inst getName] _] 2] $point
    } elseif {![string match FILLER* [$master getName]]} {
      lappend cells $point
    }
  }
  # Port buffers come after these rounds and stand beside their pins, so each signal pin counts as a cell.
  if {$add} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set near_limit [expr {$::cover - round(8 * $::dbu)}]
  set added 0
  foreach cell $cells {
    lassign $cell x y
    set near 0
    foreach tie $ties {
      if {abs($x - [lindex $tie 0]) + abs($y - [lindex $tie 1]) <= $near_limit} {
        set near 1
        break
      }
    }
    if {$near} continue
    set covered 1
    dict for {kind points} $kinds {
      set found 0
      foreach point $points {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $::cover} {
          set found 1
          break
        }
      }
      if {!$found} {
        set covered 0
        break
      }
    }
    if {!$covered && !$add} {
      incr added
    } elseif {!$covered} {
      make_island $::island $x $y
      lappend ties $cell
      foreach entry $::env(SPARE_CELLS) {
        dict lappend kinds [lindex [split $entry :] 0] $cell
      }
      incr ::island
      incr added
    }
  }
  if {$add} {
    global_connect
    puts "spare islands added after legalization: $added"
  } else {
    puts "cells beyond SPARE_COVER um of a spare of some kind after the last legalization: $added"
  }
  return $added
}

# spare clock gates
# The core is cut into SPARE_GATE_TILES by SPARE_GATE_TILES tiles, and the spare flops of each tile hang on a
# clock gate of their own at the centre of those flops. Its clock is the core clock, its test enable scan_en,
# and its enable the core reset register's inverted output (SPARE_GATE_ENABLE, active high while the core is
# in reset). The spare flops, whose data inputs are tied low, are so cleared in every reset and shift in scan
# mode, and draw no clock power in functional mode. An engineering change that needs a flop rewires its tile's
# gate enable on metal; no functional clock net is touched.
proc spare_gates {} {
  set block [ord::get_db_block]
  lassign [split $::env(SPARE_GATE_ENABLE) /] enable_name enable_pin
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $enable_name [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spare gate enable $enable_name matches [llength $found] cells, not one"
  }
  set enable_inst [lindex $found 0]
  set enable [[$enable_inst findITerm $enable_pin] getNet]
  set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set master [$::database findMaster $::env(SPARE_GATE)]
  if {$enable eq "NULL" || $master eq "NULL"} {
    error "spare gate enable net or cell $::env(SPARE_GATE) not found"
  }
  set core [$block getCoreArea]
  set tiles $::env(SPARE_GATE_TILES)
  set tile_w [expr {double([$core dx]) / $tiles}]
  set tile_h [expr {double([$core dy]) / $tiles}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set i [expr {min($tiles - 1, int(($x - [$core xMin]) / $tile_w))}]
    set j [expr {min($tiles - 1, int(($y - [$core yMin]) / $tile_h))}]
    dict lappend groups [expr {$j * $tiles + $i}] $inst
  }
  set count 0
  foreach tile [lsort -integer [dict keys $groups]] {
    set flops [dict get $groups $tile]
    set gate [odb::dbInst_create $block $master spare_gate_$tile]
    set gated [odb::dbNet_create $block spare_gate_${tile}_clk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock
    [$gate findITerm SE] connect $::scan_enable
    [$gate findITerm ENA] connect $enable
    [$gate findITerm GCLK] connect $gated
    set x 0
    set y 0
    foreach flop $flops {
      [$flop findITerm CLK] connect $gated
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    $gate setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $gate setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "spare clock gates: $count"
}
