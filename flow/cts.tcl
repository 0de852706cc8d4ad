# ============================================================================
# cts.tcl
# Clock tree, SRAM clocks and timing repair
# ============================================================================

source flow/common.tcl

set fast_corner 1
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
    lappend sram_clocks [list $clock_pin [$clock_pin getNet]]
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
# Each SRAM clock pin is placed beside the nearest leaf of its own clock's
# tree that drives registers, so that it shares their latency. The walk
# stops at clock gates, because a leaf behind one carries a gated clock.
foreach entry $sram_clocks {
  lassign $entry clock_pin root_net
  set leaves {}
  set nets   [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || [[$buffer getMaster] getName] ni $clock_buffers} {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $buffer
          break
        }
      }
    }
  }

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest  {}
  set distance {}
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $d < $distance} {
      set nearest  $buffer
      set distance $d
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of [$root_net getName] drives registers"
  }

  # The leaf can lie 80 um off, and the SRAM clock pin is a heavy load at
  # the end of that wire. The SRAM gets a buffer of its own at its pin,
  # driven from the leaf's input, so that it stands level with the leaf.
  $clock_pin connect [[$nearest findITerm A] getNet]
  puts [format "cts: %s beside %s, %.1f um away" [[$clock_pin getInst] getName] [$nearest getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == $sram_clock_pin"]
  foreach pin $sram_pins {
    if {[sta::sta_to_db_inst [$pin instance]] eq [$clock_pin getInst]} {
      set sram_pin $pin
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $sram_pin \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
}

# ---------------------------------------------------------------- budgets after the tree
# Port budgets count from the mean register clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- launch registers
# Placement repair sized the launch registers down while their paths met on
# ideal clocks. They go back to the fastest flop and are kept from repair.
set launch_flop [[ord::get_db] findMaster $launch_flop_master]
foreach pair [launch_pairs] {
  set flop [lindex $pair 0]
  $flop swapMaster $launch_flop
  $flop setDoNotTouch 1
}

# ---------------------------------------------------------------- capture taps
# The bus nets are kept from repair, so the capture registers that tap them
# could get no hold buffer. Each register tap gets a buffer of its own,
# whose net repair may then pad. The pass-through keeps its one cell. The
# return beat has a kept tap cell of its own from the RTL, fixed beside the
# repeater. Hold repair left the nets behind those kept cells unpadded
# (run 043: -4.5 ps at the fast corner on write_data captures), so their
# registers get a capture tap behind them as well.
set tapped_nets {}
foreach port [get_ports {ret_in* ctl_in* rst_in_n ret_out*}] {
  lappend tapped_nets [get_nets -of_objects $port]
}
set return_taps [get_pins -quiet u_return_tap.*/Y]
foreach pin $return_taps {
  lappend tapped_nets [get_nets -of_objects $pin]
}
puts "cts: [llength $return_taps] return tap cells"
set taps 0
foreach net $tapped_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![[sta::sta_to_db_inst [$pin instance]] isDoNotTouch]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  set kept   [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  insert_buffer -buffer_cell $capture_tap_buffer -load_pins $loads \
    -buffer_name capture_tap -net_name capture_tap
  $db_net setDoNotTouch $kept
  incr taps
}
puts "cts: $taps capture taps buffered"

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
keep_capture_taps 1
repair_timing -setup -setup_margin $setup_margin
puts "cts: [keep_capture_taps 0] capture taps after setup repair"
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
report_vt_share

save_stage 6_cts
write_def $level_dir/6_cts.def
