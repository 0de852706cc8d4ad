# ============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ============================================================================

source flow/common.tcl

open_stage 4_scan

# ---------------------------------------------------------------- bus cells
source flow/bus_cells.tcl

# ---------------------------------------------------------------- port buffers
# Every other port that switches gets a buffer of its own. The bus nets are
# kept from repair by now, so their pins keep the one bus cell alone.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

# The scan ports have loads only now, so they get their buffers here.
foreach port [get_ports {scan_in* scan_out*}] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer \
    -buffer_name scan_port -net_name scan_port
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
