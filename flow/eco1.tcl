set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M5-M7 $::env(ROUTE_ADJUSTMENT_HIGH)
set prefix eco1
set report [open $::env(REPORTS)/eco1_changes.rpt w]

# queries
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The inputs of an AND-OR gate in groups, as {A1 A2} {B1 B2}, with each pin's net.
proc pin_groups {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    dict lappend groups [string index $pin 0] [list $pin [$iterm getNet]]
  }
  return $groups
}

# The other net in the group of a gate input that carries net.
proc partner {inst net} {
  dict for {letter pins} [pin_groups $inst] {
    set nets [lmap entry $pins {lindex $entry 1}]
    if {[lsearch -exact $nets $net] >= 0} {
      set others [lsearch -all -inline -not -exact $nets $net]
      if {[llength $others] != 1} {
        error "eco: [$inst getName] does not pair [$net getName] with one net"
      }
      return [lindex $others 0]
    }
  }
  error "eco: [$net getName] is no input of [$inst getName]"
}

proc group_without {inst net} {
  dict for {letter pins} [pin_groups $inst] {
    set nets [lmap entry $pins {lindex $entry 1}]
    if {[lsearch -exact $nets $net] < 0} {
      lappend found $nets
    }
  }
  return $found
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: [$inst getName] is [master_of $inst], not $pattern"
  }
}

# existing state
set before {}
foreach cell [$block getInsts] {
  dict set before [$cell getName] [list [master_of $cell] [$cell getLocation] [$cell getOrient]]
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# CTRL write enable
# The CTRL bits load through an OAI22 whose one group pairs the register's QN with the inverted hold, and
# whose other group holds the hold net, which bit 0 and bit 1 share, and the bit's inverted write data.
set replay_flop [inst {u_axi_regs.ctrl_replay$_DFFE_PP_}]
set capture_flop [inst {u_axi_regs.ctrl_capture$_DFFE_PP_}]
set replay_load [driver [pin_net $replay_flop D]]
set capture_load [driver [pin_net $capture_flop D]]
expect_master $replay_load OAI22*
expect_master $capture_load OAI22*
set ctrl_keep [partner $replay_load [pin_net $replay_flop QN]]
set ctrl_hold {}
foreach net [lindex [group_without $replay_load [pin_net $replay_flop QN]] 0] {
  if {$net in [lmap entry [concat {*}[dict values [pin_groups $capture_load]]] {lindex $entry 1}]} {
    lappend ctrl_hold $net
  }
}
if {[llength $ctrl_hold] != 1 || $ctrl_keep ni [lmap entry [concat {*}[dict values [pin_groups $capture_load]]] {lindex $entry 1}]} {
  error "eco: the CTRL hold nets are not shared by bits 0 and 1"
}
set ctrl_hold [lindex $ctrl_hold 0]

# write data of bits 2 and 3
# EPOCH bits 2 and 3 load the same way, and the net of each group that the other bit does not share is the
# bit's inverted write data, already cleared by the registered AXI reset.
set epoch_loads {}
foreach bit {2 3} {
  set flop [inst "u_axi_regs.ctrl_epoch\[$bit\]\$_DFFE_PP_"]
  set load [driver [pin_net $flop D]]
  expect_master $load OAI22*
  dict set epoch_loads $bit [list $flop $load]
}
set write_data_n {}
foreach {bit other} {2 3 3 2} {
  lassign [dict get $epoch_loads $bit] flop load
  set other_load [lindex [dict get $epoch_loads $other] 1]
  set other_nets [lmap entry [concat {*}[dict values [pin_groups $other_load]]] {lindex $entry 1}]
  set data [lsearch -all -inline -not -regexp [lmap net [lindex [group_without $load [pin_net $flop QN]] 0] {
    expr {$net in $other_nets ? "" : $net}
  }] {^$}]
  if {[llength $data] != 1} {
    error "eco: no single write data net for bit $bit"
  }
  dict set write_data_n $bit [lindex $data 0]
}

# read-back
# The read data registers of bits 2 and 3 load through a gate whose QN group pairs with the inverted hold of
# the read data, which is high outside reset when a read is taken. The address decode of word 0 is the net
# that both CTRL bits pair with in the read multiplexer.
set read_keep {}
foreach bit {2 3} {
  set flop [inst "u_axi_regs.read_data\[$bit\]\$_DFFE_PP_"]
  set load [driver [pin_net $flop D]]
  lappend read_keep [partner $load [pin_net $flop QN]]
}
if {[lindex $read_keep 0] ne [lindex $read_keep 1]} {
  error "eco: read data bits 2 and 3 hold on different nets"
}
set read_keep [lindex $read_keep 0]

proc read_partners {flop} {
  set values [list [pin_net $flop QN]]
  foreach iterm [loads [pin_net $flop QN]] {
    if {[string match INV* [master_of [$iterm getInst]]]} {
      lappend values [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set found {}
  foreach value $values {
    foreach iterm [loads $value] {
      set gate [$iterm getInst]
      if {[regexp {^AO[0-9]|^AOI[0-9]} [master_of $gate]]} {
        lappend found [partner $gate $value]
      }
    }
  }
  return $found
}
set word0 {}
foreach net [read_partners $replay_flop] {
  if {$net in [read_partners $capture_flop]} {
    lappend word0 $net
  }
}
if {[llength [lsort -unique $word0]] != 1} {
  error "eco: no single decode of word 0 in the read multiplexer"
}
set word0 [lindex $word0 0]
set axi_reset_n [pin_net [inst {u_clocking.axi_rst_n$_DFFE_PP_}] QN]

# replay pass
# The event register and the set term of unpacking share one net, the registered core reset ANDed with the
# tag check.
set event_flop [inst {u_replay.ev_fp_replay$_DFF_P_}]
set unpacking_flop [inst {u_replay.unpacking$_DFF_P_}]
set pass [pin_net $event_flop D]
set pass_loads [loads $pass]
if {[llength $pass_loads] != 2} {
  error "eco: the pass net has [llength $pass_loads] loads"
}
foreach iterm $pass_loads {
  set gate [$iterm getInst]
  if {$gate ne $event_flop && [pin_net $unpacking_flop D] ne [[$gate findITerm Y] getNet]} {
    error "eco: the pass net feeds [$gate getName]"
  }
}
set confidence_n [list [pin_net [inst {u_fp_store.tag_word[31]$_DFF_P_}] QN] \
  [pin_net [inst {u_fp_store.tag_word[32]$_DFF_P_}] QN]]

puts $report "reused nets"
foreach {what net} [list "CTRL hold" $ctrl_hold "CTRL keep" $ctrl_keep "write data 2, inverted" \
  [dict get $write_data_n 2] "write data 3, inverted" [dict get $write_data_n 3] "read data keep" $read_keep \
  "read word 0" $word0 "AXI reset, inverted" $axi_reset_n "replay pass" $pass \
  "confidence 0, inverted" [lindex $confidence_n 0] "confidence 1, inverted" [lindex $confidence_n 1]] {
  puts $report [format "  %-24s %s" $what [$net getName]]
}

# new cells
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc new_cell {master name pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $cell
  return $cell
}
set added {}

# threshold registers
# Register names keep the synthesized netlist's form, with the bit index escaped, so that the layout, the
# netlist and the parasitics name them alike.
set threshold_n {}
set threshold {}
foreach bit {0 1} {
  dict set threshold_n $bit [new_net "${prefix}_net_threshold_n_$bit"]
  dict set threshold $bit [new_net "${prefix}_net_threshold_$bit"]
  set next [new_net "${prefix}_net_threshold_next_$bit"]
  new_cell SDFHx1_ASAP7_75t_L "u_axi_regs.ctrl_threshold\\\[$bit\\\]\$_DFFE_PP_" \
    [list D $next QN [dict get $threshold_n $bit]]
  new_cell OAI22xp33_ASAP7_75t_L "${prefix}_threshold_load_$bit" [list A1 $ctrl_hold \
    A2 [dict get $write_data_n [expr {$bit + 2}]] B1 $ctrl_keep B2 [dict get $threshold_n $bit] Y $next]
  new_cell INVx1_ASAP7_75t_L "${prefix}_threshold_value_$bit" \
    [list A [dict get $threshold_n $bit] Y [dict get $threshold $bit]]
}

# read-back of bits 3:2
set select_n [new_net "${prefix}_net_read_word0_n"]
set select [new_net "${prefix}_net_read_word0"]
new_cell NAND2xp33_ASAP7_75t_L "${prefix}_read_word0_n" [list A $read_keep B $word0 Y $select_n]
new_cell NOR2xp33_ASAP7_75t_L "${prefix}_read_word0" [list A $axi_reset_n B $select_n Y $select]
foreach bit {0 1} {
  set flop [inst "u_axi_regs.read_data\[[expr {$bit + 2}]\]\$_DFFE_PP_"]
  set old [pin_net $flop D]
  set merged [new_net "${prefix}_net_read_data_next_[expr {$bit + 2}]"]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $merged
  touch $old
  new_cell AO21x1_ASAP7_75t_L "${prefix}_read_merge_[expr {$bit + 2}]" \
    [list A1 $select A2 [dict get $threshold $bit] B $old Y $merged]
}

# confidence against the threshold
# The confidence is below the threshold when the majority of (not c1, t1, not c0 and t0) holds, so the
# inverted majority gives the new condition.
set low_pair [new_net "${prefix}_net_confidence_low"]
set confident [new_net "${prefix}_net_confident"]
set gated [new_net "${prefix}_net_replay_pass"]
new_cell AND2x2_ASAP7_75t_L "${prefix}_confidence_low" \
  [list A [lindex $confidence_n 0] B [dict get $threshold 0] Y $low_pair]
new_cell MAJIxp5_ASAP7_75t_L "${prefix}_confident" \
  [list A [lindex $confidence_n 1] B [dict get $threshold 1] C $low_pair Y $confident]
foreach iterm $pass_loads {
  $iterm disconnect
  $iterm connect $gated
}
touch $pass
new_cell AND2x2_ASAP7_75t_L "${prefix}_replay_pass" [list A $pass B $confident Y $gated]

# clock and scan
# Each new register joins the leaf net of the AXI clock tree whose register lies nearest, and takes the scan
# enable of that register.
proc center {cell} {
  set box [$cell getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set axi_registers {}
foreach pin [all_registers -clock axi_clk -edge_triggered -clock_pins] {
  set cell [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$cell ne "NULL" && [string match SDF* [master_of $cell]]} {
    lappend axi_registers $cell
  }
}
puts $report "[llength $axi_registers] scan registers on the AXI clock"

# placement
# Each new cell goes to the free sites nearest the middle of the cells that it connects to, and takes the place
# of the filler cells there. Filler is the only thing removed, and no other cell moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc neighbours {cell} {
  set points {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst isPlaced]} {
        lappend points [center $inst]
      }
    }
  }
  return $points
}

# A row's cells, as {x0 x1 cell}, read once for the rows that new cells may use.
set row_cells {}
proc row_cells {y} {
  global row_cells
  if {![dict exists $row_cells $y]} {
    error "eco: row $y was not read"
  }
  return [dict get $row_cells $y]
}

proc read_rows {ys} {
  global row_cells row_height
  foreach y $ys {
    dict set row_cells $y {}
  }
  foreach cell [[ord::get_db_block] getInsts] {
    if {![$cell isPlaced]} continue
    set box [$cell getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $row_cells $y]} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $cell]
      }
    }
  }
}

proc is_filler {cell} {
  return [string match FILLER* [master_of $cell]]
}

# The spot of width sites in row y nearest to x that only filler covers, as {distance x fillers}.
proc spot_in_row {y x width} {
  global rows site_width
  lassign [dict get $rows $y] row_x0 row_x1
  set blocked {}
  set fill {}
  foreach entry [row_cells $y] {
    lassign $entry x0 x1 cell
    if {[is_filler $cell]} {
      lappend fill $entry
    } else {
      lappend blocked [list $x0 $x1]
    }
  }
  set fill [lsort -integer -index 0 $fill]

  # runs of adjoining filler
  set runs {}
  set run_x0 -1
  set run_x1 -1
  set run_cells {}
  foreach entry $fill {
    lassign $entry x0 x1 cell
    if {$x0 == $run_x1} {
      set run_x1 $x1
      lappend run_cells $entry
    } else {
      if {$run_x0 >= 0} {
        lappend runs [list $run_x0 $run_x1 $run_cells]
      }
      set run_x0 $x0
      set run_x1 $x1
      set run_cells [list $entry]
    }
  }
  if {$run_x0 >= 0} {
    lappend runs [list $run_x0 $run_x1 $run_cells]
  }

  set best {}
  foreach run $runs {
    lassign $run x0 x1 cells
    if {$x1 - $x0 < $width} continue
    set want [expr {$x - $width / 2}]
    set want [expr {$row_x0 + (($want - $row_x0) / $site_width) * $site_width}]
    set at [expr {min(max($want, $x0), $x1 - $width)}]
    set cost [expr {abs($at + $width / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set covered {}
      foreach entry $cells {
        lassign $entry cx0 cx1 cell
        if {$cx1 > $at && $cx0 < $at + $width} {
          lappend covered $cell
        }
      }
      set best [list $cost $at $covered]
    }
  }
  return $best
}

set removed_fill {}
proc place_new {cell target} {
  global rows row_height removed_fill row_cells report
  lassign $target x y
  set width [[$cell getMaster] getWidth]
  set best {}
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 20 * $row_height} continue
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set spot [spot_in_row $row_y $x $width]
    if {$spot eq ""} continue
    set cost [expr {[lindex $spot 0] + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row_y {*}[lrange $spot 1 end]]
    }
  }
  if {$best eq ""} {
    error "eco: no free sites near $target for [$cell getName]"
  }
  lassign $best cost row_y at covered

  # The filler that the cell covers goes, and the sites that it leaves free are filled again at the end.
  set kept {}
  foreach entry [dict get $row_cells $row_y] {
    if {[lindex $entry 2] ni $covered} {
      lappend kept $entry
    }
  }
  foreach filler $covered {
    lappend removed_fill [$filler getName]
    odb::dbInst_destroy $filler
  }
  $cell setOrient [lindex [dict get $rows $row_y] 2]
  $cell setLocation $at $row_y
  $cell setPlacementStatus PLACED
  lappend kept [list $at [expr {$at + $width}] $cell]
  dict set row_cells $row_y $kept
  puts $report [format "  %-40s %-24s at %8.3f %8.3f um, %5.2f um from its target" [$cell getName] \
    [master_of $cell] [expr {$at / 1000.0}] [expr {$row_y / 1000.0}] [expr {$cost / 1000.0}]]
}

# The rows within reach of the targets are read again before each round, and the cells of the round are
# placed one after another.
set placed_master {}
proc place_at {targets} {
  global rows row_height placed_master
  dict for {cell target} $targets {
    $cell setPlacementStatus UNPLACED
  }
  set ys {}
  dict for {cell target} $targets {
    foreach row_y [dict keys $rows] {
      if {abs($row_y - [lindex $target 1]) <= 21 * $row_height} {
        lappend ys $row_y
      }
    }
  }
  read_rows [lsort -unique -integer $ys]
  dict for {cell target} $targets {
    place_new $cell $target
    dict set placed_master $cell [$cell getMaster]
  }
}

proc place_cells {cells} {
  set targets {}
  foreach cell $cells {
    set points [neighbours $cell]
    if {[llength $points] == 0} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set targets $cell [list $x $y]
  }
  place_at $targets
  return [dict keys $targets]
}

puts $report "placed cells"
set waiting $added
while {[llength $waiting]} {
  set placed [place_cells $waiting]
  if {[llength $placed] == 0} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
  }
  set waiting [lmap cell $waiting {expr {$cell in $placed ? [continue] : $cell}}]
}

# scan chains
# Each chain is traced from its scan input through the flops and any buffers on its links, to know the lengths.
proc scan_next {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads $net] {
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $cell
      }
      if {[regexp {^(BUF|HB|INV)} [master_of $cell]] && $cell ni $seen} {
        lappend seen $cell
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return {}
}

set chain_of {}
set chain_length {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[set flop [scan_next $net]] ne ""} {
    dict set chain_of $flop $chain
    incr length
    set net [pin_net $flop QN]
  }
  dict set chain_length $chain $length
}
puts $report "scan chains before: [dict values $chain_length]"

# clock and scan of the new registers
# Each new register joins the leaf net of the AXI clock tree whose register lies nearest, and the chain link
# that it lengthens least among the shortest chains is cut for it, so the chains still differ by one flop at
# most. Every link still inverts, so only a chain's length and polarity change.
foreach bit {0 1} {
  set flop [inst "u_axi_regs.ctrl_threshold\\\[$bit\\\]\$_DFFE_PP_"]
  set here [center $flop]
  set nearest {}
  foreach register $axi_registers {
    set far [distance $here [center $register]]
    if {$nearest eq "" || $far < [lindex $nearest 0]} {
      set nearest [list $far $register]
    }
  }
  set register [lindex $nearest 1]
  set leaf [pin_net $register CLK]
  expect_master [driver $leaf] BUF*
  [$flop findITerm CLK] connect $leaf
  touch $leaf

  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set link {}
  dict for {next chain} $chain_of {
    if {[dict get $chain_length $chain] != $shortest} continue
    set net [pin_net $next SI]
    set previous [driver $net]
    set cost [expr {[distance [center $previous] $here] + [distance $here [center $next]] \
      - [distance [center $previous] [center $next]]}]
    if {$link eq "" || $cost < [lindex $link 0]} {
      set link [list $cost $previous $next $net $chain]
    }
  }
  lassign $link cost previous next net chain
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [pin_net $flop QN]
  [$flop findITerm SI] connect $net
  [$flop findITerm SE] connect [pin_net $next SE]
  dict set chain_of $flop $chain
  dict incr chain_length $chain
  foreach changed [list $net [pin_net $next SE]] {
    touch $changed
  }
  puts $report [format "  %-40s clock %s, chain %d between %s and %s, %.2f um longer" [$flop getName] \
    [$leaf getName] $chain [$previous getName] [$next getName] [expr {$cost / 1000.0}]]
}
puts $report "scan chains after: [dict values $chain_length]"
global_connect
check_placement

# global route of the changed nets
proc reroute {} {
  global touched
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
global_route -start_incremental
reroute
estimate_parasitics -global_routing

# repair
# Repair may resize and buffer only the new cells and the nets that the change touched, so that the rest of
# the layout keeps its cells and wires.
set new_cells [lmap cell $added {get_cells [$cell getName]}]
foreach cell [$block getInsts] {
  if {[dict exists $before [$cell getName]] && ![is_filler $cell] && ![[$cell getMaster] isBlock]} {
    set_dont_touch [get_cells [$cell getName]]
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
proc report_new_paths {title} {
  global report new_cells
  puts $report "\n$title"
  foreach {delay corner} {max slow min fast min slow} {
    with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -through $new_cells \
      -group_path_count 4 -format end]
    puts $report "$delay $corner:\n$text"
  }
  foreach {delay corner} {max slow min fast} {
    with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -through $new_cells \
      -fields {fanout cap slew} -digits 1]
    puts $report "worst $delay path at $corner:\n$text"
  }
}
report_new_paths "paths through the new cells at global route"

global_route -start_incremental
repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Cells that the repair added or resized go to free sites like the others.
set moved {}
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {[is_filler $cell]} continue
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [list [master_of $cell] [$cell getLocation] [$cell getOrient]]} {
      error "eco: repair changed the existing cell $name"
    }
    continue
  }
  if {$cell ni $added} {
    lappend added $cell
    lappend moved $cell
    foreach iterm [$cell getITerms] {
      touch [$iterm getNet]
    }
  } elseif {[$cell getMaster] ne [dict get $placed_master $cell]} {
    lappend moved $cell
  }
}
if {[llength $moved]} {
  puts $report "cells of the repair"
  set targets {}
  foreach cell $moved {
    dict set targets $cell [center $cell]
  }
  place_at $targets
}
global_connect
check_placement
reroute
estimate_parasitics -global_routing
report_new_paths "paths through the new cells after repair at global route"

# detailed route
detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# Rerouted nets can break the antenna rules again, so each round of diodes is routed before the next check.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS)/eco1_antenna_$round.rpt] == 0} break
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -droute_end_iter 64 -verbose 1
}

# fill
# The sites that new cells left free next to them get new filler, named apart from the frozen layout's.
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# changes
set added_count 0
set resized {}
set moved_count 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $before $name]} {
    if {![is_filler $cell]} {
      incr added_count
    }
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [master_of $cell]} {
    lappend resized "$name $master [master_of $cell]"
  }
  if {$location ne [$cell getLocation] || $orient ne [$cell getOrient]} {
    incr moved_count
  }
}
puts $report "\ncells added $added_count, resized [llength $resized], moved $moved_count, filler removed\
  [llength $removed_fill], nets routed again [dict size $touched]"
foreach entry $resized {
  puts $report "  resized $entry"
}
puts $report "filler removed: [lsort $removed_fill]"
puts $report "nets routed again: [lsort [dict keys $touched]]"
if {$moved_count > 0} {
  error "eco: $moved_count cells of the frozen layout moved"
}

# The lists of new cells and changed nets feed the picture of the change.
set file [open $::env(REPORTS)/eco1_cells.txt w]
foreach cell [$block getInsts] {
  if {![dict exists $before [$cell getName]] && ![is_filler $cell]} {
    puts $file [$cell getName]
  }
}
close $file
set file [open $::env(REPORTS)/eco1_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# The database is saved before extraction, which drops the router's patches.
save_stage
drt::check_drc -output_file $::env(REPORTS)/eco1_check_drc.rpt
set violations [markers $::env(REPORTS)/eco1_check_drc.rpt]

extract_routed $::env(FLOW_OUT).spef
report_new_paths "paths through the new cells, routed"
close $report
report_clock_arrivals $::env(REPORTS)/eco1_clock.rpt
report_stage eco1
write_metrics eco1 [list drc $violations cells_added $added_count cells_resized [llength $resized]]
