source flow/setup.tcl

set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set notch [notch_of $side]
set channel $::env(CHANNEL)

# Macros stacked in a column stand two M4 tracks apart. Flush, a pin on the lowest track of the upper macro
# lies 48 nm from the wide M4 obstruction of the lower one, and the kit asks 72 nm next to wide metal, also
# between the two obstructions.
set stack_gap 0.096

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# All signal pins of a macro lie on M4 on its west edge, so R0 faces them west and MY east. The origin goes
# down onto the M4 pitch to keep the pins on tracks, which leaves under 0.05 um at an edge said to be flush.
proc put {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# footprint slots
# Rows of facing pairs flush with the east and north edges, read and written across one channel.
set slots [macros_of $::env(SLOT_MACRO)]
lassign [size_of [lindex $slots 0]] width height
set index 0
foreach inst $slots {
  set y [expr {$side - ($index / 2 + 1) * $height - ($index / 2) * $stack_gap}]
  if {$index % 2 == 0} {
    put $inst [expr {$side - 2 * $width - $channel}] $y MY
  } else {
    put $inst [expr {$side - $width}] $y R0
  }
  incr index
}

# footprint tags
# Stacked against the notch at the inner corner, pins east towards the decompressor.
set tags [macros_of fakeram7_256x34]
lassign [size_of [lindex $tags 0]] width height
foreach inst $tags index {1 0} {
  put $inst $notch [expr {$side - ($index + 1) * $height - $index * $stack_gap}] MY
}

# btb ways
# Each bank is a pair of columns facing one channel for its capture registers and way compare,
# ways 0 and 1 on the left, and the banks stand back to back in the south-west corner.
set ways [macros_of fakeram_256x64]
lassign [size_of [lindex $ways 0]] width height
set bank_width [expr {2 * $width + $channel}]
set index 0
foreach inst $ways {
  set bank [expr {$index / 4}]
  set way [expr {$index % 4}]
  set y [expr {($way % 2) * ($height + $stack_gap)}]
  if {$way < 2} {
    put $inst [expr {$bank * $bank_width}] $y MY
  } else {
    put $inst [expr {$bank * $bank_width + $width + $channel}] $y R0
  }
  incr index
}
set btb_right [expr {2 * $bank_width}]

# retire queue
# A facing pair on the south edge at the centre, kept a channel's width clear of the BTB.
set queue [macros_of fakeregfile_64x64]
lassign [size_of [lindex $queue 0]] width height
set pair_width [expr {2 * $width + $channel}]
set queue_left [expr {max($side / 2 - $pair_width / 2, $btb_right + $channel)}]
put [lindex $queue 0] $queue_left 0 MY
put [lindex $queue 1] [expr {$queue_left + $width + $channel}] 0 R0

# fit check
# Every macro must lie in the L on the manufacturing grid, overlap no other macro, and keep either no gap or
# at least a channel to the outline and to its neighbours, because narrower rows get no taps. A gap under a
# row height holds no row and counts as none. Its pin edge must face a free channel.
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set limit [expr {round($side * $dbu)}]
set notch_box [list 0 [expr {round(($side - $notch) * $dbu)}] [expr {round($notch * $dbu)}] $limit]
set gap_min [expr {round($channel * $dbu)}]
set flush [expr {round(0.27 * $dbu)}]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set macros [concat $slots $tags $ways $queue]
set faults {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $macros] != $macro_count} {
  lappend faults "placed [llength $macros] of $macro_count macros"
}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $limit || $y1 > $limit} {
    lappend faults "$name lies outside the die"
  }
  lassign $notch_box nx0 ny0 nx1 ny1
  if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} {
    lappend faults "$name lies in the notch"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach {gap edge} [list $x0 west $y0 south [expr {$limit - $x1}] east [expr {$limit - $y1}] north] {
    if {$gap >= $flush && $gap < $gap_min && !($edge eq "west" && $y0 >= $ny0) && !($edge eq "north" && $x1 <= $nx1)} {
      lappend faults "$name leaves a gap of [expr {$gap / double($dbu)}] um to the $edge edge"
    }
  }
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  if {$pins_west} {
    set lane [list [expr {$x0 - $gap_min}] $y0 $x0 $y1]
  } else {
    set lane [list $x1 $y0 [expr {$x1 + $gap_min}] $y1]
  }
  lassign $lane l0 m0 l1 m1
  if {$l0 < 0 || $l1 > $limit || ($l0 < $nx1 && $l1 > $nx0 && $m0 < $ny1 && $m1 > $ny0)} {
    lappend faults "$name has its pins against the outline"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] u0 v0 u1 v1
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
      lappend faults "$name overlaps [$other getName]"
    } elseif {$l0 < $u1 && $l1 > $u0 && $m0 < $v1 && $m1 > $v0} {
      lappend faults "$name has its pins against [$other getName]"
    }
    if {$y0 < $v1 && $y1 > $v0} {
      set gap [expr {$u0 >= $x1 ? $u0 - $x1 : $x0 - $u1}]
      if {$gap >= $flush && $gap < $gap_min} {
        lappend faults "$name leaves a gap of [expr {$gap / double($dbu)}] um to [$other getName]"
      }
    }
  }
}
if {[llength $faults]} {
  error "illegal macro placement:\n[join $faults \n]"
}

save_stage
