# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- flops
# A synchronizer's first stage must not end a chain, so such flops are taken
# at the head of their band rather than at its tail.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flop_count [llength $flops]
set per_chain  [expr {int(ceil(double($flop_count) / $scan_chains))}]

# ---------------------------------------------------------------- order
# The flops are cut into horizontal bands of equal count, one chain each. A
# chain runs east along the lower half of its band and back west along the
# upper half, so it starts and ends near the scan pins on the west edge.
set flops  [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward  [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set order   [concat $outward $inward]
  if {$synchronizer_pattern ne ""} {
    set first {}
    set rest  {}
    foreach flop $order {
      if {[string match $synchronizer_pattern [[lindex $flop 0] getName]]} {
        lappend first $flop
      } else {
        lappend rest $flop
      }
    }
    set order [concat $first $rest]
  }
  lappend chains $order
}

# ---------------------------------------------------------------- stitch
# Each chain leaves the slice through a lockup latch, open while the clock is
# low, so that the next chain's first flop gets half a cycle of hold.
set lockup_cell [$db findMaster $lockup_master]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$input_port getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $source_net
  }

  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    set last $inst
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net  [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$chain"]
  [$latch findITerm D]   connect $source_net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q]   connect $output_net
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  puts [format "scan chain %d: %d flops" $chain [llength [lindex $chains $chain]]]
}

global_connect
