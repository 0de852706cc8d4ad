# ============================================================================
# port_budgets.tcl
# Pin-to-pin budgets of the slice ports, slow corner
# ============================================================================

set env(LEVEL) tsr_slice
source flow/common.tcl

set layout  $env(BUDGET_LAYOUT)
set out_dir $env(BUDGET_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- layout
# A DEF is read beside the database so that the self-test can time a copy
# with one bus cell swapped.
if {[string match *.def $layout]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# ---------------------------------------------------------------- timing views
set clock_tree_built 1
read_timing_views
read_sdc constraints/tsr_slice.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The parasitics are extracted afresh, so the copy and the database are
# timed alike.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/tsr_slice_SS.spef
read_spef $out_dir/tsr_slice_SS.spef

# ---------------------------------------------------------------- budgets
set core_period 740.7
set setup_uncertainty 22
# The register-file budget also gives up 27 ps of the top's clock derate,
# as the block plan derives it.
set rf_inside [expr {$core_period - $setup_uncertainty - 482 - 25 - 27}]

# The station register takes the request bus in the station slice, and in
# the slices below it holds their own quad for a cycle. Either way it
# drives req_out like the launch register.
set bus_registers [get_cells {u_launch.launch_q* u_launch.station_q*}]
set station_data  [get_pins u_launch.station_q*/D]

set classes [list \
  [list request_cross  100 [get_ports req_in*]                     [get_ports req_out*]] \
  [list return_cross   50  [get_ports ret_in*]                     [get_ports ret_out*]] \
  [list control_cross  50  [get_ports ctl_in*]                     [get_ports ctl_out*]] \
  [list reset_cross    50  [get_ports rst_in_n]                    [get_ports rst_out_n]] \
  [list launch         160 $bus_registers                          [get_ports req_out*]] \
  [list station        150 [get_ports req_in*]                     $station_data] \
  [list capture        130 [get_ports {ret_in* ctl_in* rst_in_n}]  [all_registers -data_pins]] \
  [list rf_input       $rf_inside [get_ports rf_rd_data*]          [all_registers -data_pins]] \
  [list rf_output      $rf_inside [all_registers]                  [get_ports {rf_rd_en rf_rd_addr* rf_wr_*}]]]

# A path's delay runs from its first pin, a port or a register clock pin,
# to its last, plus the setup time where it ends at a register.
set report [open $out_dir/port_budgets.txt w]
set failed 0
puts $report [format "%-15s %8s %8s %7s %10s" class limit worst paths violators]
set violator_lines {}

foreach class $classes {
  lassign $class name limit from to
  set paths [find_timing_paths -from $from -to $to -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst -1.0
  set violators 0
  foreach path $paths {
    set points [$path points]
    set first [lindex $points 0]
    set last  [lindex $points end]
    set delay [expr {([$last arrival] - [$first arrival]) * 1e12}]
    if {[$path is_check]} {
      set delay [expr {$delay + [$path margin] * 1e12}]
    }
    if {$delay > $worst} {
      set worst $delay
    }
    if {$delay > $limit} {
      incr violators
      lappend violator_lines [format "%-15s %8.1f  %s -> %s" $name $delay \
        [get_full_name [$first pin]] [get_full_name [$last pin]]]
    }
  }
  if {[llength $paths] == 0} {
    puts $report [format "%-15s %8.1f %8s %7d %10s" $name $limit none 0 "no path"]
    set failed 1
    continue
  }
  puts $report [format "%-15s %8.1f %8.1f %7d %10d" $name $limit $worst [llength $paths] $violators]
  if {$violators > 0} {
    set failed 1
  }
}

puts $report ""
foreach line $violator_lines {
  puts $report "violator $line"
}
if {$failed} {
  puts $report "PORT BUDGETS FAIL"
} else {
  puts $report "PORT BUDGETS PASS"
}
close $report

set handle [open $out_dir/port_budgets.txt]
puts [read $handle]
close $handle
if {$failed} {
  exit 1
}
