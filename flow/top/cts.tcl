# ============================================================================
# cts.tcl
# Top clock trees, slice spine and timing repair
# ============================================================================

source flow/common.tcl

set fast_corner 1
open_stage 5_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- trees
# The slice clock pins stay on core_clk. The tree builder counts each
# slice's insertion delay from its timing view, so it balances the slice
# registers against the top's and builds the branch to the slices in the
# west column, the only rows beside them.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew

# A clock of ten registers or fewer can be left without a tree. Each clock
# port then gets one buffer of its own.
foreach port {core_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[lsearch $clock_buffers [[[$iterm getInst] getMaster] getName]] >= 0} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port had no tree, root buffer added"
  }
}

# ---------------------------------------------------------------- spine
# The nets from the top region up to the slice clock pins are kept on M7,
# which runs north over the column with little resistance.
set top_height [expr {[[lindex [[$block findRegion bus_band] getBoundaries] 0] yMax] / double($dbu)}]
set spine_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set net [[$inst findITerm core_clk] getNet]
  while {$net ne "NULL" && [lsearch $spine_nets $net] < 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend spine_nets $net
    if {$driver eq "NULL" || [lindex [$driver getLocation] 1] < $top_height * $dbu} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
source $::env(LAYOUT_HOOKS)
foreach net $spine_nets {
  keep_nets_on_layer $spine_layer [get_nets [$net getName]]
}

# At the layer's least width the longest spine hop, up to slices 6 and 7,
# was about 31 ps of wire at both corners. Wire delay does not scale with
# the corner as the cells' does, so those slices came out 17 ps later than
# slice 1 at the fast corner and only 7 ps at the slow one, and their
# register-file inputs had no window left between setup at SS and hold at
# FF. The spine takes the next width of the layer's width table.
create_ndr -name spine -width [list $spine_layer $spine_width] -spacing [list $spine_layer $spine_spacing]
foreach net $spine_nets {
  assign_ndr -ndr spine -net [$net getName]
}
puts "cts: [llength $spine_nets] spine nets on $spine_layer"

# ---------------------------------------------------------------- budgets after the tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# A slice register arrives at its pin's arrival plus the slice's own mean
# insertion from its view. The top mean leaves the slices out.
foreach {corner view} {slow SS fast FF} {
  set handle [open $env(SLICE_VIEWS)/${slice_master}_$view.insertion]
  set slice_insertion($corner) [string trim [read $handle]]
  close $handle
}

set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  $inst getName
}]]

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Difference of one slice's registers from the top mean at a corner
proc slice_offset {slice corner} {
  set arrival [pin_arrival [get_pins $slice/core_clk] $corner]
  return [expr {$arrival + $::slice_insertion($corner) - $::top_mean($corner)}]
}

proc request_slack {} {
  set path [find_timing_paths -path_delay max -through [get_pins "[lindex $::slices end]/req_out*"]]
  return [get_property $path slack]
}

proc request_hold_slack {} {
  set path [find_timing_paths -path_delay min -through [get_pins "[lindex $::slices 0]/req_out*"]]
  return [get_property $path slack]
}

# The tree builder leaves the slices early against the top's registers,
# each by its own amount. Every slice clock pin gets clock buffers in front
# of it, in the column beside it, until its registers meet the top mean
# within half a buffer's delay. Wires weigh more at the slow corner than at
# the fast one, so the offset aimed at is the mean of the two corners'.
foreach corner {slow fast} {
  set top_mean($corner) [mean_clock_arrival core_clk $corner]
}
set pads {}
foreach slice $slices {
  set pin  [get_pins $slice/core_clk]
  set box  [[[[ord::get_db_block] findInst $slice] findITerm core_clk] getBBox]
  set x    [expr {$west_column / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set difference [expr {([slice_offset $slice slow] + [slice_offset $slice fast]) / 2}]
  set step 0.0
  set count 0
  while {$difference < -max(2.0, $step / 2) && $count < 8} {
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    estimate_parasitics -placement
    set previous $difference
    set difference [expr {([slice_offset $slice slow] + [slice_offset $slice fast]) / 2}]
    set step [expr {$difference - $previous}]
    incr count
  }
  lappend pads $count
}
puts "cts: delay buffers at the slice clock pins, slice 0 first: $pads"

# The request capture registers sit behind their own clock gate. Its clock
# is delayed by whole buffers until the traverse from slice 7 keeps its
# margin, which the capture registers give from their next stage, a short
# hop to the sampler's output registers. The same registers take slice 0's
# launch, so a buffer goes in only while their hold at the fast corner
# keeps the guard after it.
set gate [[ord::get_db_block] findInst $request_capture_gate]
set gated_net [[$gate findITerm GCLK] getNet]
set rounds 0
while {[request_slack] < $request_margin && $rounds < 4
       && [request_hold_slack] - $request_hold_step >= $request_hold_guard} {
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$gated_net getName]] \
    -buffer_name request_capture_delay -net_name request_capture_delay
  estimate_parasitics -placement
  incr rounds
}
puts [format "cts: %d delay buffers on the request capture clock, traverse slack %.1f ps, hold %.1f ps" \
  $rounds [request_slack] [request_hold_slack]]

# Timing repair is kept off the request bus from here to the end of the
# flow. A hold buffer there is paid by the traverse from slice 7, and
# repair on global routes chained three of them (112 ps) in front of one
# capture register that met hold by 10 ps without them.
set request_nets {}
foreach slice $slices {
  foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
    if {[string match req_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend request_nets [$iterm getNet]
    }
  }
}
set kept 0
while {[llength $request_nets] > 0} {
  set request_nets [lassign $request_nets net]
  if {[$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend request_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "cts: $kept request bus nets kept from repair"

# ---------------------------------------------------------------- balance report
set report [open $level_dir/reports/6_cts_balance.txt w]
foreach corner {slow fast} {
  set top_mean($corner) [mean_clock_arrival core_clk $corner]
  puts $report [format "%-32s %9s %9s   %s corner" "clock sink" "pin (ps)" "regs (ps)" $corner]
  set sum 0.0
  foreach slice $slices {
    set arrival [pin_arrival [get_pins $slice/core_clk] $corner]
    set registers [expr {$arrival + $slice_insertion($corner)}]
    set sum [expr {$sum + $registers}]
    puts $report [format "%-32s %9.1f %9.1f" $slice/core_clk $arrival $registers]
  }
  set slice_mean [expr {$sum / [llength $slices]}]
  puts $report [format "%-32s %9s %9.1f" "slice registers, mean" "" $slice_mean]
  puts $report [format "%-32s %9s %9.1f" "top registers, mean" "" $top_mean($corner)]
  puts $report [format "%-32s %9s %9.1f\n" "slice less top" "" [expr {$slice_mean - $top_mean($corner)}]]
  puts [format "cts: %s corner, slice registers %.1f ps, top registers %.1f ps, difference %.1f ps" \
    $corner $slice_mean $top_mean($corner) [expr {$slice_mean - $top_mean($corner)}]]
}
close $report

# ---------------------------------------------------------------- repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $level_dir/reports/6_cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $level_dir/reports/6_cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/6_cts_hold.txt

# Strip traverses between slice 7 and the top region
set traverse [open $level_dir/reports/6_cts_traverse.txt w]
foreach {name pins} {request req_out* return ret_in* control ctl_in*} {
  set path [find_timing_paths -path_delay max -through [get_pins "g_slice\\\[7\\\].u_slice/$pins"]]
  puts $traverse [format "%-8s %8.1f ps" $name [get_property $path slack]]
}
puts $traverse [format "%-8s %8.1f ps" "request hold" [request_hold_slack]]
close $traverse

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_vt_share

save_stage 6_cts
write_def $level_dir/6_cts.def
