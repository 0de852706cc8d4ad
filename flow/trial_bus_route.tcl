# ============================================================================
# trial_bus_route.tcl
# Global route of the bus nets over the SRAM row
# ============================================================================

source flow/common.tcl

open_stage 3_pdn

# ---------------------------------------------------------------- bus cells
source flow/bus_cells.tcl

# ---------------------------------------------------------------- other logic
# Only the SRAMs, pins, grid, taps and bus cells stay. Every other net is
# left with one pin or none, so the router passes it over.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set removed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "trial: $removed cells removed"

# ---------------------------------------------------------------- route
set_global_routing_layer_adjustment M2-M6 0.0
global_route -congestion_report_file $level_dir/reports/trial_bus_route_congestion.rpt -verbose

report_wire_length -net * -global_route -summary
