# ============================================================================
# scan_stitch.tcl
# Top scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A flop's clock is followed back through its clock gate to a clock port.
proc clock_port_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

# ---------------------------------------------------------------- flops
# The fabric-clock flops make the last chain on their own, so that no chain
# changes clock. The core-clock flops share the other chains.
set fabric_net [[$block findBTerm fab_clk] getNet]
set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[clock_port_net $inst] eq $fabric_net} {
    lappend fabric_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# ---------------------------------------------------------------- order
# Core flops are cut into horizontal bands of equal count. Each chain runs
# east through the lower half of its band and back west through the upper
# half, so it starts and ends near the scan pins in the south-west.
proc serpentine {flops} {
  set flops   [lsort -real -index 2 $flops]
  set half    [expr {[llength $flops] / 2}]
  set outward [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set inward  [lsort -real -decreasing -index 1 [lrange $flops $half end]]
  return [concat $outward $inward]
}

# A synchronizer's first stage must not end a chain, so such flops go to the
# head of their chain.
proc synchronizers_first {flops} {
  set first {}
  set rest  {}
  foreach flop $flops {
    if {[string match $::synchronizer_pattern [[lindex $flop 0] getName]]} {
      lappend first $flop
    } else {
      lappend rest $flop
    }
  }
  return [concat $first $rest]
}

set core_chains [expr {$scan_chains - 1}]
set per_chain   [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
set core_flops  [lsort -real -index 2 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains [synchronizers_first [serpentine $band]]
}
lappend chains [synchronizers_first [serpentine $fabric_flops]]

# ---------------------------------------------------------------- stitch
# Synthesis drives the top's scan outputs with buffered constants. The
# buffer next to the constant is removed and the chain's lockup latch drives
# its net, so the port keeps its own buffer. The latch is open while the
# clock is low and gives the next chain outside half a cycle of hold.
set lockup_cell [$db findMaster $lockup_master]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$input_port getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $source_net
  }
  set input_net $source_net

  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    set last $inst
  }

  set output_port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output_net $output_port_net
  while {1} {
    set driver [net_driver $output_net]
    set input  [$driver findITerm A]
    if {$input eq "NULL"} {
      error "scan_out\[$chain\] is not driven by a buffered constant"
    }
    set input_driver [net_driver [$input getNet]]
    if {[string match TIE* [[$input_driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      break
    }
    set output_net [$input getNet]
  }

  set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$chain"]
  [$latch findITerm D]   connect $source_net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q]   connect $output_net
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Port buffers were placed before the chains existed, so the scan input
  # always needs one, and the output needs one where its port was constant.
  # Both are kept from repair, which removed 14 of them in the first route.
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$input_net getName] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain]
  $buffer setDoNotTouch 1
  if {$output_net eq $output_port_net} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$output_net getName] \
      -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain]
    $buffer setDoNotTouch 1
  }

  puts [format "scan chain %d: %d flops" $chain [llength [lindex $chains $chain]]]
}

global_connect
