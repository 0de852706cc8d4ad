# ============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ============================================================================

source flow/common.tcl

open_stage 4_scan

# ---------------------------------------------------------------- bus cells
source flow/bus_cells.tcl

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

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
