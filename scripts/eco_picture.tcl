foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 1000
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]

# cells and macros over the whole die
save_image -width $width -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(CELLS_IMAGE)

# a ring around each new cell, in image pixels
set file [open $::env(ECO_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set draw [open $::env(DRAW) w]
foreach name $names {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    error "picture: no cell $name"
  }
  set box [$cell getBBox]
  set x [expr {round((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale)}]
  set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale)}]
  puts $draw "circle $x,$y [expr {$x + 9}],$y"
}
close $draw
exit
