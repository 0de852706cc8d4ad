# ============================================================================
# groute.tcl
# Global route and timing repair on routes
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 6_cts

# ---------------------------------------------------------------- layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- route
global_route \
  -congestion_report_file $level_dir/reports/7_groute_congestion.rpt \
  -allow_congestion \
  -verbose

# ---------------------------------------------------------------- timing on routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repaired cells are legalized and their nets routed again in one
# incremental pass.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/7_groute_congestion_final.rpt
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/7_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/7_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/7_groute_electrical.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_vt_share

save_stage 7_groute
write_def $level_dir/7_groute.def
