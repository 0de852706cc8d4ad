# ============================================================================
# place.tcl
# Top placement, scan stitching and legalization
# ============================================================================

source flow/common.tcl
source flow/top/bus_registers.tcl

lappend slow_libs $env(SLICE_VIEWS)/${slice_master}_SS.lib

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

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
source flow/top/scan_stitch.tcl

# ---------------------------------------------------------------- tie cells
# Every tied pin gets its own tie cell beside it. Those of slice 7's req_in
# land in the north strip, and the slice straps in the west column.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_masters $master [expr {$level eq "HI" ? "H" : "L"}]
  }
}
dict for {master pin} $tie_masters {
  repair_tie_fanout -separation $tie_separation $master/$pin
}

# ---------------------------------------------------------------- repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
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
