# The job file before it sets tech_lef, block_lef, top, offset (um) and facts. The abstract is read into an
# empty floorplan with one instance of the block, placed unmirrored at the offset, and every pin shape and
# obstruction is written out in the block's own coordinates.
set out [open $facts w]
proc fact {args} {
  puts $::out [join $args \t]
  flush $::out
}

read_lef $tech_lef
puts "@ abstract"
read_lef $block_lef
puts "@ floorplan"

# one instance in an empty floorplan
set netlist [open top.v w]
puts $netlist "module integration_top;\n  $top u_block ();\nendmodule"
close $netlist
read_verilog top.v
link_design integration_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
set master [$inst getMaster]
set dx [expr {round([lindex $offset 0] * $dbu)}]
set dy [expr {round([lindex $offset 1] * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $dx + [$master getWidth]}] [expr {2 * $dy + [$master getHeight]}]]
$inst setOrient R0
$inst setLocation $dx $dy
$inst setPlacementStatus FIRM

proc um {value origin} {
  format %.4f [expr {($value - $origin) / double($::dbu)}]
}

# geometry in the block's coordinates
set box [$inst getBBox]
fact size [um [$box xMax] [$box xMin]] [um [$box yMax] [$box yMin]] [$master getType]
fact placed [um [$box xMin] 0] [um [$box yMin] 0]
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      incr shapes
      fact pin $name [$mterm getSigType] [$mterm getIoType] [$layer getName] \
        [um [expr {[$shape xMin] + $dx}] $dx] [um [expr {[$shape yMin] + $dy}] $dy] \
        [um [expr {[$shape xMax] + $dx}] $dx] [um [expr {[$shape yMax] + $dy}] $dy]
    }
  }
  if {$shapes == 0} {
    fact pin $name [$mterm getSigType] [$mterm getIoType] - - - - -
  }
}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  fact obstruction [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
    [um [$shape xMin] 0] [um [$shape yMin] 0] [um [$shape xMax] 0] [um [$shape yMax] 0]
}

fact end
close $out
