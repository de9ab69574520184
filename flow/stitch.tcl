# scan chains
# The scan flops are ordered in a serpentine through 32 bands of equal count, bottom to top, and the order
# is cut into SCAN_CHAINS chains whose lengths differ by one at most. Each flop drives QN, so every link inverts.
set chains $::env(SCAN_CHAINS)
set bands 32
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]

# banks behind clock gates
# With SCAN_BY_GATE set, the flops behind one bank gate stand in the serpentine as one item at their mean
# location and are linked in a row, so that few shift paths cross from one gated subtree to another, where
# the skew between subtrees would call for hold buffers.
set items {}
if {[info exists ::env(SCAN_BY_GATE)] && $::env(SCAN_BY_GATE) ne ""} {
  set axi_net [[[$block findInst u_clocking.u_axi_gate.u_icg] findITerm GCLK] getNet]
  set members [dict create]
  foreach entry $flops {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated && $net ne $axi_net} {
      dict lappend members [$net getName] $entry
    } else {
      lappend items [list [list $entry] [lindex $entry 1] [lindex $entry 2]]
    }
  }
  dict for {net group} $members {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set row [lsort -integer -index 1 [lsort -integer -index 2 $group]]
    lappend items [list $row [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
} else {
  foreach entry $flops {
    lappend items [list [list $entry] [lindex $entry 1] [lindex $entry 2]]
  }
}

set items [lsort -integer -index 2 $items]
set total [llength $items]
set order {}
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $total / $bands}]
  set last [expr {($band + 1) * $total / $bands - 1}]
  set row [lsort -integer -index 1 [lrange $items $first $last]]
  if {$band % 2} {
    set row [lreverse $row]
  }
  foreach item $row {
    foreach entry [lindex $item 0] {
      lappend order [lindex $entry 0]
    }
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $order $first $last] {
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $link
    }
  }

  # The chain's last flop takes over the output from the tie cell that held it low.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $link
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
}
puts "scan chains: $chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}] flops"
