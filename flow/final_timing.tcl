# ============================================================================
# final_timing.tcl
# Final slack of one corner
# ============================================================================

source flow/common.tcl

set corner $env(CORNER)
open_corner final $corner

# ---------------------------------------------------------------- reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/9_final_setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/9_final_hold_$corner.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/9_final_electrical_$corner.txt
report_clock_skew -digits 1 > $level_dir/reports/9_final_skew_$corner.txt

puts "final timing, $corner corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
