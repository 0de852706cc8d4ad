# ============================================================================
# worst_endpoints.tcl
# Worst setup and hold endpoints of the final stage
# ============================================================================

source flow/common.tcl
source flow/def_session.tcl

set mode   $env(TIMING_MODE)
set corner $env(CORNER)
set count  20
set report $level_dir/reports/worst_endpoints_${mode}_$corner.txt

# Loaded as sign-off times it, from the final DEF, with the mode's SDC in
# place of the flow's own
open_corner_def final $corner constraints/$level.$mode.sdc

# ---------------------------------------------------------------- endpoints
set lines {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] < $count} {
    error "worst_endpoints: [llength $paths] $check endpoints at $corner, $count expected"
  }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend lines [format "%-5s  %-4s  %8.1f  %-50s  %s" $check $corner [expr {[$path slack] * 1e12}] \
                     [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
