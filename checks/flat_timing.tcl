# ============================================================================
# flat_timing.tcl
# Flat timing of the top and eight slices, one corner a session
# ============================================================================

# This runs in the layout tool, whose hierarchical link joins the top's wire
# of a bus net to the slice's wire behind the pin. OpenSTA and OpenROAD keep
# the two apart: 33,127 drivers of the run of 2026-12-22 were only partly
# annotated in OpenSTA, and the strip traverses lost about 29 ps of wire at
# each slice pin. The layout tool builds the top's port budgets by its own
# variant of the SDC helper (see the tools' README), so it reads the
# constraints as the view-based session, in OpenROAD, resolved them.

set env(LEVEL) tsr_top
source flow/common.tcl

set mode          $env(FLAT_MODE)
set corner        $env(FLAT_CORNER)
set top_netlist   $env(FLAT_TOP_NETLIST)
set top_spef      $env(FLAT_TOP_SPEF)
set slice_netlist $env(FLAT_SLICE_NETLIST)
set slice_spef    $env(FLAT_SLICE_SPEF)
set out_dir       $env(FLAT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- corner
# One corner a session, as sign-off times each level. ASAP7 has one set of
# extraction rules, so both corners read the same parasitics. The SRAM has a
# typical view only and serves both.
foreach lib $slow_libs {
  if {![string match *${slice_master}_* [file tail $lib]]} {
    read_liberty [corner_view $lib $corner]
  }
}

# ---------------------------------------------------------------- slice names
# read_spef -path finds no instance whose name holds brackets, so every file
# that names a slice instance is read from a copy in which g_slice[N].u_slice
# becomes g_slice_N_u_slice. The netlist, the top's parasitics and the top's
# constraints must all be renamed alike. Otherwise the top's bus nets lose
# their wires at the slice pins and the station false path matches nothing.
proc rename_slices {source target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set pattern {\\?g_slice\\?\[([0-7])\\?\]\\?\.u_slice(?![A-Za-z0-9_$])}
  regsub -all $pattern $text {g_slice_\1_u_slice} text
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# ---------------------------------------------------------------- netlists
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
rename_slices $top_netlist $out_dir/tsr_top_renamed.v
read_verilog $out_dir/tsr_top_renamed.v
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
  rename_slices $top_spef $out_dir/tsr_top_renamed.spef
  read_spef $out_dir/tsr_top_renamed.spef
}

# ---------------------------------------------------------------- constraints
# The top's constraints as the view-based session resolved them, with the
# port budgets hung on the register that sign-off takes for the top's mean
# clock arrival. Re-derived here, the mean would take in the slices' own
# registers and move every budget of the top.
set resolved_sdc $env(FLAT_SDC)
if {![file exists $resolved_sdc]} {
  puts "FAIL the view session's constraints $resolved_sdc are missing"
  exit 1
}
rename_slices $resolved_sdc $out_dir/tsr_top_${mode}_${corner}_renamed.sdc
read_sdc $out_dir/tsr_top_${mode}_${corner}_renamed.sdc
set_propagated_clock [all_clocks]

# Each slice's own constraints cut the paths from its three position
# registers, which hold a decode of the tied slice_id, to the enable pins of
# its merge and local gates. The flat session reads the top's constraints
# only, so the same exception is set here for every slice instance.
foreach slice [get_cells g_slice_*_u_slice] {
  set name [get_full_name $slice]
  set_false_path -from [get_cells [list $name/u_launch.station\$* $name/u_launch.delayed\$* $name/u_launch.passing\$*]] \
    -through [get_pins [list $name/u_launch.u_merge.g_bit*.u_merge/A2 $name/u_launch.u_merge.g_bit*.u_local/A2]]
}

# ---------------------------------------------------------------- annotation
# Every driver of the top and of each slice instance must carry wires. A
# driver left bare is timed as a pin load alone, which hides the bus.
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$mode.txt
set handle [open $out_dir/annotation_$mode.txt]
set annotation [split [read $handle] "\n"]
close $handle

# The report gives a count of bare drivers, then of drivers that lack some
# of their pins, each followed by the pins.
set listed [dict create bare {} partial {}]
set counts [dict create]
set section ""
foreach line $annotation {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set section bare
    dict set counts bare $count
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [regexp {^\s*(\S+)\s*$} $line -> pin]} {
    dict lappend listed $section $pin
  }
}

set levels [concat top [lmap slice $slices {get_full_name $slice}]]
foreach level $levels {
  set unwired_count($level,bare) 0
  set unwired_count($level,partial) 0
}
set unwired {}
set dangling 0
foreach section {bare partial} {
  foreach pin [dict get $listed $section] {
    # A driver that reaches nothing has no wire to extract. Input ports are
    # drivers too.
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    set net [get_nets -quiet -of_objects $object]
    set reached 0
    if {$net ne ""} {
      set reached [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$section eq "bare" && $reached <= 1} {
      incr dangling
      continue
    }
    lappend unwired "$section $pin"
    set level top
    regexp {^(g_slice_[0-7]_u_slice)/} $pin -> level
    incr unwired_count($level,$section)
  }
}

# ---------------------------------------------------------------- top nets
# A top net that the top's file lacks, or that reaches a slice pin under
# another name, still looks annotated above, because the slices' own files
# cover both of its ends. Every top net of two or more connections must
# therefore be found in the file with each of its pins.
proc spef_connections {path array_name} {
  upvar $array_name connections
  set handle [open $path]
  set names [dict create]
  set net ""
  while {[gets $handle line] >= 0} {
    set first [string index $line 0]
    if {$first ne "*"} {
      continue
    }
    set words [split [string trim $line]]
    set key [lindex $words 0]
    if {[regexp {^\*\d+$} $key]} {
      dict set names $key [string map {\\ ""} [lindex $words 1]]
    } elseif {$key eq "*D_NET"} {
      set net [lindex $words 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set net [string map {\\ ""} $net]
      set connections($net) {}
    } elseif {$key eq "*P" || $key eq "*I"} {
      set node [lindex $words 1]
      if {[regexp {^(\*\d+)(.*)$} $node -> index rest] && [dict exists $names $index]} {
        set node [dict get $names $index]$rest
      }
      lappend connections($net) [string map {\\ "" : /} $node]
    }
  }
  close $handle
}

set uncovered {}
if {$top_annotated} {
  spef_connections $out_dir/tsr_top_renamed.spef top_connections
  foreach net [get_nets *] {
    set wanted [lmap pin [get_pins -quiet -of_objects $net] {string map {\\ ""} [get_full_name $pin]}]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend wanted [get_full_name $port]
    }
    if {[llength $wanted] < 2} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $net]]
    if {![info exists top_connections($name)]} {
      lappend uncovered "net $name is not in the top's parasitics"
      continue
    }
    set found [dict create]
    foreach node $top_connections($name) {
      dict set found $node 1
    }
    foreach pin $wanted {
      if {![dict exists $found $pin]} {
        lappend uncovered "net $name has no node for $pin"
      }
    }
  }
}

# ---------------------------------------------------------------- slack
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $paths 0]
}

set report [open $out_dir/flat_timing_${mode}_$corner.txt w]
set failed [expr {!$top_annotated}]
set faults {}
puts $report [format "%-8s %-6s %-32s %10s" mode corner check "slack ps"]

set checks [expr {$corner eq "slow" ? {max setup min hold} : {min hold}}]
foreach {delay check} $checks {
  set path [worst_path $delay]
  if {$path eq ""} {
    puts $report [format "%-8s %-6s %-32s %10s" $mode $corner $check none]
    set failed 1
    continue
  }
  set slack [expr {[$path slack] * 1e12}]
  puts $report [format "%-8s %-6s %-32s %10.1f" $mode $corner $check $slack]
  if {$slack < 0} {
    set failed 1
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded > $out_dir/worst_${check}_${corner}_$mode.txt
}

# ---------------------------------------------------------------- strip traverse
# The north slice is the farthest from the top. Its launch reaches the
# station slice's register, which the top's capture takes a cycle later.
set handle [open rtl/common/tsr_pkg.sv]
regexp {REQ_STATION_SLICE\s*=\s*(\d+)} [read $handle] -> station_index
close $handle
set north   g_slice_7_u_slice
set station g_slice_${station_index}_u_slice
set capture [get_cells u_core.u_request_output.capture*]
set station_registers [get_cells -quiet $station/u_launch.station_q*]

set traverses [list \
  request         [get_cells $north/u_launch.launch_q*]    $station_registers \
  request_station $station_registers                       $capture \
  return          [get_cells u_core.u_return_broadcast.*]  [get_cells $north/u_capture.*] \
  control         [get_cells u_core.u_control_bus.*]       [get_cells $north/u_control.*]]

foreach {name from to} $traverses {
  set label [string map {_ " "} $name]
  foreach {delay check} $checks {
    set path ""
    if {[llength $from] > 0 && [llength $to] > 0} {
      set path [worst_path $delay -from $from -to $to]
    }
    if {$path eq ""} {
      puts $report [format "%-8s %-6s %-32s %10s" $mode $corner "$label traverse $check" none]
      set failed 1
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    puts $report [format "%-8s %-6s %-32s %10.1f" $mode $corner "$label traverse $check" $slack]
    if {$slack < 0} {
      set failed 1
    }
  }
  if {$corner eq "slow" && [llength $from] > 0 && [llength $to] > 0} {
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -digits 1 > $out_dir/traverse_${name}_$mode.txt
  }
}

# ---------------------------------------------------------------- views against flat
# The top is signed off on the slices' timing views. The same traverses,
# timed here through the same slice pins, must agree with the view-based
# session's figures within view_tolerance.
set view_tolerance 10.0
set view_figures [dict create]
set view_file $out_dir/view_traverse_${mode}_$corner.txt
if {![file exists $view_file]} {
  lappend faults "the view-based traverse report $view_file is missing"
} else {
  set handle [open $view_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(\S+)\s+(slow|fast)\s+(setup|hold)\s+(-?[0-9.]+|none)$} [string trim $line] -> name view_corner check value]} {
      dict set view_figures $name,$view_corner,$check $value
    } else {
      lappend faults "unparsed line in $view_file: $line"
    }
  }
  close $handle
}

set north_cells   [get_cells $north/*]
set station_cells [get_cells $station/*]
set compared [list \
  request         [list -through [get_pins $north/req_out*] -through [get_pins $station/req_in*] -to $station_cells] \
  request_station [list -through [get_pins $station/req_out*] -to $capture] \
  return          [list -from [get_cells u_core.u_return_broadcast.*] -through [get_pins $north/ret_in*] -to $north_cells] \
  control         [list -from [get_cells u_core.u_control_bus.*] -through [get_pins $north/ctl_in*] -to $north_cells]]

puts $report ""
puts $report [format "%-8s %-6s %-32s %10s %10s %10s" mode corner "traverse on views" "view ps" "flat ps" "diff ps"]
foreach {name selection} $compared {
  foreach {delay check} $checks {
    set label "$name $check"
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack {*}$selection]
    set key $name,$corner,$check
    if {[llength $paths] == 0 || ![dict exists $view_figures $key] || [dict get $view_figures $key] eq "none"} {
      puts $report [format "%-8s %-6s %-32s %10s %10s %10s" $mode $corner $label \
        [expr {[dict exists $view_figures $key] ? [dict get $view_figures $key] : "missing"}] \
        [expr {[llength $paths] ? "found" : "none"}] -]
      lappend faults "$name $check at $corner is not timed in both sessions"
      continue
    }
    set flat [expr {[[lindex $paths 0] slack] * 1e12}]
    set view [dict get $view_figures $key]
    set difference [expr {$view - $flat}]
    puts $report [format "%-8s %-6s %-32s %10.1f %10.1f %10.1f" $mode $corner $label $view $flat $difference]
    if {abs($difference) > $view_tolerance} {
      lappend faults [format "the views give %s %s at %s %.1f ps from flat timing" $name $check $corner $difference]
    }
  }
}

# ---------------------------------------------------------------- station false path
# In the functional mode no path may be timed from the station slice's
# req_in to its req_out. A path found here means that the constraint did not
# match the flat design's names.
if {$mode eq "func" && $corner eq "slow"} {
  set through_in  [get_pins -quiet $station/req_in*]
  set through_out [get_pins -quiet $station/req_out*]
  set timed 0
  if {[llength $through_in] == 0 || [llength $through_out] == 0} {
    lappend faults "the station slice $station has no request pins"
  } else {
    set timed [llength [find_timing_paths -path_delay max -through $through_in -through $through_out \
      -group_path_count 100 -endpoint_path_count 1]]
  }
  puts $report [format "%-8s %-6s %-32s %10d" $mode slow "station feed paths timed" $timed]
  if {$timed > 0} {
    lappend faults "$timed paths are timed through $station from req_in to req_out"
  }
}

# ---------------------------------------------------------------- clock
# Insertion and skew of the flat design, slice registers and top registers
# together
report_clock_skew -digits 1 > $out_dir/clock_skew_${mode}_$corner.txt
report_clock_latency -digits 1 > $out_dir/clock_latency_${mode}_$corner.txt

# ---------------------------------------------------------------- verdict
puts $report ""
puts $report "drivers without parasitics ($dangling more drive no load)"
puts $report [format "  %-20s %8s %8s" level bare partial]
foreach level $levels {
  puts $report [format "  %-20s %8d %8d" $level $unwired_count($level,bare) $unwired_count($level,partial)]
}
foreach section {bare partial} {
  if {![dict exists $counts $section]} {
    lappend faults "the parasitic annotation report gave no $section count"
  } elseif {[dict get $counts $section] != [llength [dict get $listed $section]]} {
    lappend faults "the parasitic annotation report lists other pins than it counts"
  }
}
if {[llength $unwired] > 0} {
  lappend faults "[llength $unwired] drivers lack parasitics"
  foreach line [lrange $unwired 0 9] {
    puts $report "  $line"
  }
}
puts $report ""
puts $report "top connections missing from the top's parasitics [llength $uncovered]"
if {[llength $uncovered] > 0} {
  lappend faults "[llength $uncovered] top nets or pins are missing from the top's parasitics"
  foreach line [lrange $uncovered 0 9] {
    puts $report "  $line"
  }
}
if {!$top_annotated} {
  lappend faults "the top's own nets carry no parasitics"
}

puts $report ""
foreach fault $faults {
  puts $report "FAIL $fault"
  set failed 1
}
if {$failed} {
  puts $report "FLAT TIMING FAIL"
} else {
  puts $report "FLAT TIMING PASS"
}
close $report

set handle [open $out_dir/flat_timing_${mode}_$corner.txt]
puts [read $handle]
close $handle
if {$failed} {
  exit 1
}
