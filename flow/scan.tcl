source flow/setup.tcl

# scan flops
# Each plain flop becomes the scan flop of its size, edge and Vt. Both store the complement of D and drive
# QN alone, so the swap keeps the stored polarity. SE joins scan_en now, and SI is stitched once the cells
# are placed.
set scan_enable [[$block findBTerm scan_en] getNet]
set database [$block getDataBase]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge size vt]} continue
  set scan [$database findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# full scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}

check_supplies

save_stage
