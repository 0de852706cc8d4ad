# ============================================================================
# flat_timing.tcl
# Flat timing of the top and eight slices
# ============================================================================

set env(LEVEL) tsr_top
source flow/common.tcl

set mode        $env(FLAT_MODE)
set top_netlist $env(FLAT_TOP_NETLIST)
set top_spef    $env(FLAT_TOP_SPEF)
set slice_netlist $env(FLAT_SLICE_NETLIST)
set slice_spef  $env(FLAT_SLICE_SPEF)
set out_dir     $env(FLAT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- corners
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics. The SRAM has a typical view only and serves both, so the fast
# corner reads a copy under another library name, which the timer would
# otherwise take as the one already read.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  set fast_lib [string map {_SS_ _FF_} $lib]
  if {$fast_lib eq $lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set fast_lib $out_dir/[file rootname [file tail $lib]]_fast.lib
    set handle [open $fast_lib w]
    puts -nonewline $handle [regsub {library\s*\(\s*(\w+)\s*\)} $text {library (\1_fast)}]
    close $handle
  }
  read_liberty -corner fast $fast_lib
}

# ---------------------------------------------------------------- netlists
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The slice instances are renamed without brackets in a copy of the top's
# netlist, because read_spef -path finds no bracketed hierarchical instance.
set handle [open $top_netlist]
set text [read $handle]
close $handle
set renamed $out_dir/tsr_top_renamed.v
set handle [open $renamed w]
puts -nonewline $handle [regsub -all {\\g_slice\[([0-7])\]\.u_slice } $text {g_slice_\1_u_slice }]
close $handle

read_verilog $renamed
read_verilog $slice_netlist
link_design -hier tsr_top

set slices [get_cells g_slice_*_u_slice]
if {[llength $slices] != 8} {
  puts "FAIL [llength $slices] slice instances linked, not 8"
  exit 1
}

# ---------------------------------------------------------------- parasitics
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
set top_annotated [expr {$top_spef ne "none"}]
if {$top_annotated} {
  read_spef $top_spef
}

# ---------------------------------------------------------------- constraints
set clock_tree_built 1
read_sdc constraints/tsr_top.$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slack
proc worst_path {corner delay args} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $paths 0]
}

set report [open $out_dir/flat_timing_$mode.txt w]
set failed [expr {!$top_annotated}]
puts $report [format "%-8s %-6s %-30s %10s" mode corner check "slack ps"]

foreach {corner delay check} {slow max setup slow min hold fast min hold} {
  set path [worst_path $corner $delay]
  if {$path eq ""} {
    puts $report [format "%-8s %-6s %-30s %10s" $mode $corner $check none]
    set failed 1
    continue
  }
  set slack [expr {[$path slack] * 1e12}]
  puts $report [format "%-8s %-6s %-30s %10.1f" $mode $corner $check $slack]
  if {$slack < 0} {
    set failed 1
  }
}

# ---------------------------------------------------------------- strip traverse
# The north slice is the farthest from the top's bus registers.
set north g_slice_7_u_slice
set traverses [list \
  request [get_cells $north/u_launch.launch_q*] [get_cells u_core.u_request_output.capture*] \
  return  [get_cells u_core.u_return_broadcast.*] [get_cells $north/u_capture.*] \
  control [get_cells u_core.u_control_bus.*] [get_cells $north/u_control.*]]

foreach {name from to} $traverses {
  foreach {corner delay check} {slow max setup fast min hold} {
    set path [worst_path $corner $delay -from $from -to $to]
    if {$path eq ""} {
      puts $report [format "%-8s %-6s %-30s %10s" $mode $corner "$name traverse $check" none]
      set failed 1
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    puts $report [format "%-8s %-6s %-30s %10.1f" $mode $corner "$name traverse $check" $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
  report_checks -corner slow -path_delay max -from $from -to $to -format full_clock_expanded \
    -digits 1 > $out_dir/traverse_${name}_$mode.txt
}

# ---------------------------------------------------------------- clock
# Insertion and skew of the flat design, slice registers and top registers
# together, at both corners
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1 > $out_dir/clock_skew_${mode}_$corner.txt
  report_clock_latency -corner $corner -digits 1 > $out_dir/clock_latency_${mode}_$corner.txt
}

puts $report ""
if {!$top_annotated} {
  puts $report "FAIL the top's own nets carry no parasitics"
}
if {$failed} {
  puts $report "FLAT TIMING FAIL"
} else {
  puts $report "FLAT TIMING PASS"
}
close $report

set handle [open $out_dir/flat_timing_$mode.txt]
puts [read $handle]
close $handle
if {$failed} {
  exit 1
}
