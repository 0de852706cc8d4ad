# ============================================================================
# place.tcl
# Top placement, scan stitching and legalization
# ============================================================================

source flow/common.tcl
source flow/top/bus_registers.tcl

open_stage 4_scan

set block [ord::get_db_block]

# ---------------------------------------------------------------- bus band
# The scan swap rebuilt the flops, so the band's members are found again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master && [regexp {\[0\\?\]} [$inst getName]]} {
    set slice_zero $inst
  }
}
set band [odb::dbGroup_create [$block findRegion bus_band] bus_band]
set band_cells [bus_registers $slice_zero]
foreach inst $band_cells {
  $band addInst $inst
}
puts "bus band: [llength $band_cells] cells"

# ---------------------------------------------------------------- port buffers
buffer_ports -buffer_cell $port_buffer

# Each register-file buffer is set in the west column at the height of its
# port, in one of a few lanes, and held there through global placement.
set dbu         [$block getDbUnitsPerMicron]
set lane_pitch  [expr {$west_column / ($column_lanes + 1)}]
set column_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match rf_* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "[$bterm getName] has no port buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  set box    [$bterm getBBox]
  set row    [expr {int(([$box yMin] + [$box yMax]) / 2.0 / ($row_height * $dbu))}]
  set lane   [expr {[llength $column_buffers] % $column_lanes}]
  $buffer setLocation [expr {round(($lane + 0.5) * $lane_pitch * $dbu)}] [expr {round($row * $row_height * $dbu)}]
  $buffer setPlacementStatus FIRM
  lappend column_buffers $buffer
}

# ---------------------------------------------------------------- global placement
# The column above the top region is closed to the placer, which would
# otherwise spread top logic up along it. It opens again for repair, ties
# and the clock tree.
set die        [$block getDieArea]
set top_height [expr {[[lindex [[$block findRegion bus_band] getBoundaries] 0] yMax] / double($dbu)}]
set strip_base [expr {[$die dy] / double($dbu) - $north_strip}]
set column_blockage [create_blockage -region [list 0 $top_height $west_column $strip_base]]

source $::env(LAYOUT_HOOKS)
place_cells_global $place_density $place_seed

odb::dbBlockage_destroy $column_blockage
foreach buffer $column_buffers {
  $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------- scan chains
source flow/top/scan_stitch.tcl

# ---------------------------------------------------------------- tie cells
# Every tied pin gets its own tie cell beside it. Those of slice 7's req_in
# land in the north strip, and the slice straps in the west column.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> tie_level]} {
    dict set tie_masters $master [expr {$tie_level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $tie_masters {
  repair_tie_fanout -separation $tie_separation $master/$pin
}

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup

# ---------------------------------------------------------------- test_mode tree
# The flow holds test_mode at 0, so its tree has no slew in the timer and
# repair sized it for area alone. That left a 200 um wire up the west
# column on a BUFx3, 367 ps at sign-off against 320, since sign-off checks
# slew whatever the case. The tree is repaired once with the case lifted,
# with a margin for the routed wires, and kept from later repair. The
# timer is updated before repair_design, which otherwise reads the case.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_check_types -max_slew -violators > $level_dir/reports/5_place_test_mode_slew.txt
repair_design -slew_margin $test_slew_margin
read_sdc constraints/$level.sdc

set tree_nets [list [[$block findBTerm test_mode] getNet]]
set kept 0
while {[llength $tree_nets] > 0} {
  set tree_nets [lassign $tree_nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "place: $kept test_mode buffers kept from repair"

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
# Cell area of the top region, the west column above it and the north strip
set die_width [expr {[$die dx] / double($dbu)}]

set areas {top 0.0 column 0.0 strip 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set where [expr {$y < $top_height ? "top" : ($y < $strip_base ? "column" : "strip")}]
  dict set areas $where [expr {[dict get $areas $where] + $area}]
}
puts [format "utilization: top region %.1f%%, west column %.1f%%, north strip %.1f%%" \
  [expr {100 * [dict get $areas top] / ($die_width * $top_height)}] \
  [expr {100 * [dict get $areas column] / ($west_column * ($strip_base - $top_height))}] \
  [expr {100 * [dict get $areas strip] / ($die_width * $north_strip)}]]

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/5_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $level_dir/reports/5_place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/5_place_electrical.txt

save_stage 5_place
write_def $level_dir/5_place.def
