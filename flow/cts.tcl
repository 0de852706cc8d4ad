# ============================================================================
# cts.tcl
# Clock tree, SRAM clocks and timing repair
# ============================================================================

source flow/common.tcl

open_stage 5_place

set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the net here and
# joined to the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set clock_pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $clock_pin
    $clock_pin disconnect
  }
}

# ---------------------------------------------------------------- tree
# The platform prices clock wires at 51 ohm per um. The trunks run on M5,
# which has 19.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM clock pin joins the net of the nearest buffer that drives
# registers, so that it shares their latency.
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [$inst findITerm Y]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}

foreach clock_pin $sram_clocks {
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest  {}
  set distance {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $d < $distance} {
      set nearest  $buffer
      set distance $d
    }
  }
  $clock_pin connect [[$nearest findITerm Y] getNet]
  puts [format "cts: %s on %s, %.1f um away" [[$clock_pin getInst] getName] [$nearest getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# ---------------------------------------------------------------- budgets after the tree
# Port budgets count from the mean register clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $level_dir/reports/6_cts_skew.txt
report_clock_latency -digits 1 > $level_dir/reports/6_cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/6_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage 6_cts
write_def $level_dir/6_cts.def
