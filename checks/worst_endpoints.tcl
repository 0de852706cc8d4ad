# ============================================================================
# worst_endpoints.tcl
# Worst setup and hold endpoints of the final stage
# ============================================================================

source flow/common.tcl

set mode   $env(TIMING_MODE)
set count  20
set report $level_dir/reports/worst_endpoints_$mode.txt

# ---------------------------------------------------------------- session
# Loaded as the final stage loads it, with the mode's SDC in place of the
# flow's own
set clock_tree_built 1
read_db $level_dir/final.odb
read_corner_views
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $level_dir/final.spef

# ---------------------------------------------------------------- endpoints
set lines {}
foreach {check side corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
               -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] < $count} {
    error "worst_endpoints: [llength $paths] $check endpoints at $corner, $count expected"
  }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend lines [format "%-5s  %-4s  %8.1f  %-50s  %s" $check $corner [expr {[$path slack] * 1e12}] \
                     [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
  }
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
