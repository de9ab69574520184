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
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set order {}
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $count / $bands}]
  set last [expr {($band + 1) * $count / $bands - 1}]
  set row [lsort -integer -index 1 [lrange $flops $first $last]]
  if {$band % 2} {
    set row [lreverse $row]
  }
  foreach entry $row {
    lappend order [lindex $entry 0]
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
