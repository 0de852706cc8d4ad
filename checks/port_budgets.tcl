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

# Each class names the ports that must each start or end a path of it. The
# capture class names none, because five return bits reach no register of
# the slice.
set classes [list \
  [list request_cross  100 [get_ports req_in*]                     [get_ports req_out*]   [get_ports req_out*]] \
  [list return_cross   50  [get_ports ret_in*]                     [get_ports ret_out*]   [get_ports ret_out*]] \
  [list control_cross  50  [get_ports ctl_in*]                     [get_ports ctl_out*]   [get_ports ctl_out*]] \
  [list reset_cross    50  [get_ports rst_in_n]                    [get_ports rst_out_n]  [get_ports rst_out_n]] \
  [list launch         160 $bus_registers                          [get_ports req_out*]   [get_ports req_out*]] \
  [list station        150 [get_ports req_in*]                     $station_data          [get_ports req_in*]] \
  [list capture        130 [get_ports {ret_in* ctl_in* rst_in_n}]  [all_registers -data_pins] {}] \
  [list rf_input       $rf_inside [get_ports rf_rd_data*]          [all_registers -data_pins] [get_ports rf_rd_data*]] \
  [list rf_output      $rf_inside [all_registers]                  [get_ports {rf_rd_en rf_rd_addr* rf_wr_*}] \
     [get_ports {rf_rd_en rf_rd_addr* rf_wr_*}]]]

# A path's delay runs from its input port or from the clock edge that
# launches it to its last pin, plus the setup time where it ends at a
# register.
set report [open $out_dir/port_budgets.txt w]
set failed 0
puts $report [format "%-15s %8s %8s %7s %10s %8s" class limit worst paths violators unpathed]
set violator_lines {}

proc launch_edge {cell before} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    foreach edge {arrival_max_rise arrival_max_fall} {
      set time [get_property $pin $edge]
      if {$time <= $before && ($found eq "" || $time > $found)} {
        set found $time
      }
    }
  }
  if {$found eq ""} {
    error "no clock edge at [get_full_name $cell] before its output"
  }
  return $found
}

# Each path's delay is counted into the class that the caller measures.
proc take_paths {paths name limit} {
  upvar worst worst violators violators ends ends counted counted violator_lines violator_lines
  foreach path $paths {
    set points [$path points]
    set first [lindex $points 0]
    set last  [lindex $points end]
    # A port with nothing behind it gives a path of its pin alone.
    if {[llength $points] < 2} {
      continue
    }
    incr counted
    dict set ends [get_full_name [$first pin]] 1
    dict set ends [get_full_name [$last pin]] 1
    set start [expr {[$first arrival] * 1e12}]
    # A path from a register or latch starts at its output, so it is counted
    # from the last clock edge at the cell before that output.
    if {[get_property [$first pin] direction] eq "output"} {
      set start [launch_edge [get_cells -of_objects [$first pin]] $start]
    }
    set delay [expr {[$last arrival] * 1e12 - $start}]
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
}

proc measure_class {name limit from to ports} {
  upvar report report failed failed violator_lines violator_lines
  if {$to eq ""} {
    set paths [find_timing_paths -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst -1.0
  set violators 0
  set ends {}
  set counted 0
  take_paths $paths $name $limit

  # The search keeps one path an end, from its worst start, so a port that
  # is never the worst start at any end is searched again on its own
  # (slice_id[1], whose paths all end where slice_id[0] or [2] is later).
  foreach port $ports {
    if {[dict exists $ends [get_full_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set own [list -from $port]
      if {$to ne ""} {
        lappend own -to $to
      }
    } else {
      set own [list -from $from -to $port]
    }
    take_paths [find_timing_paths {*}$own -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] $name $limit
  }

  # A port that starts or ends no path is not held to its budget at all.
  set unpathed 0
  foreach port $ports {
    if {![dict exists $ends [get_full_name $port]]} {
      incr unpathed
      lappend violator_lines [format "%-15s %8s  %s has no path" $name - [get_full_name $port]]
    }
  }

  if {$counted == 0} {
    puts $report [format "%-15s %8.1f %8s %7d %10s %8d" $name $limit none 0 "no path" $unpathed]
    set failed 1
    return
  }
  puts $report [format "%-15s %8.1f %8.1f %7d %10d %8d" $name $limit $worst $counted $violators $unpathed]
  if {$violators > 0 || $unpathed > 0} {
    set failed 1
  }
}

foreach class $classes {
  measure_class {*}$class
}

# ---------------------------------------------------------------- test ports and strap
# The functional constraints hold scan_en and test_mode at 0, so their
# paths are timed here with the case analysis lifted, at the functional
# period, which is tighter than the shift mode. Test ports keep 200 ps
# outside the slice. The lockup latch that ends each chain opens on the
# falling edge, so scan_out keeps half a period.
unset_case_analysis [get_ports {scan_en test_mode}]
set test_inside [expr {$core_period - $setup_uncertainty - 200}]
set scan_out_inside [expr {$core_period / 2 - $setup_uncertainty - 200}]

measure_class scan_input  $test_inside     [get_ports {scan_in* scan_en}] {} [get_ports {scan_in* scan_en}]
measure_class scan_output $scan_out_inside [all_registers]   [get_ports scan_out*]  [get_ports scan_out*]
measure_class test_mode   $test_inside     [get_ports test_mode] {}                 [get_ports test_mode]
# The strap keeps only its bound of one period.
measure_class slice_id    $core_period     [get_ports slice_id*] {}                 [get_ports slice_id*]

# ---------------------------------------------------------------- clock
# The bus ports give back 21 ps of derate, 5% of the slice's insertion at
# both ends, so the mean insertion must stay within 210 ps.
set insertion_limit 210
set insertion [mean_clock_arrival core_clk]
set clock_violators [expr {$insertion > $insertion_limit}]
puts $report [format "%-15s %8.1f %8.1f %7s %10d %8s" clock $insertion_limit $insertion - $clock_violators -]
if {$clock_violators} {
  set failed 1
  lappend violator_lines [format "%-15s %8.1f  mean insertion of core_clk" clock $insertion]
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
