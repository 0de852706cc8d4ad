# ============================================================================
# abstract.tcl
# Slice abstract and timing view, one corner
# ============================================================================

source flow/common.tcl

set corner   $env(VIEW_CORNER)
set source   $env(VIEW_SOURCE)
set view_dir $env(VIEW_DIR)

# ---------------------------------------------------------------- libraries
# Only this corner's views are loaded, because with several corners in one
# session every view gets the slow clock-to-output. The SRAM has a typical
# view only and keeps it.
read_db $level_dir/$source.odb

foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# ---------------------------------------------------------------- constraints
# The input driver would be counted into every arc of the model, so the SDC
# is read without its set_driving_cell lines.
set sdc_file $view_dir/${level}_$corner.sdc
set sdc_in   [open constraints/$level.sdc]
set sdc_out  [open $sdc_file w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# A view of a database behind the clock tree carries the slice's own
# insertion delay, so its clocks are propagated and the routed database is
# timed on its extracted parasitics.
if {$source ni {2_floorplan 3_pdn 4_scan 5_place}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- output load
# The model writer times every input check with each output at the design's
# capacitance limit, which the bus repeaters' own limit puts at 369 fF. The
# return capture taps the repeater's output net, so its setup came out about
# 170 ps too long. The bound covers the largest load on a slice pin at the
# top (a scan_out wire of 20 fF and its load) and is written to every output.
set output_load_bound 24
set_max_capacitance $output_load_bound [current_design]
source $platform/setRC.tcl
if {[file exists $level_dir/$source.spef]} {
  read_spef $level_dir/$source.spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- insertion
# The top balances its own registers against this mean.
set insertion [mean_clock_arrival core_clk]
set handle [open $view_dir/${level}_$corner.insertion w]
puts $handle [format %.1f $insertion]
close $handle
puts [format "views: mean clock arrival %.1f ps at %s" $insertion $corner]

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# A blanket obstruction per layer reached 23 nm past the outline, where the
# top's channel wires meet the bus pins, and left 66,557 router violations
# at the slice edges. The abstract keeps the real shapes within 1 um of the
# edges, the strap ends past the outline among them, and closes the rest;
# on the pin layers the shapes in that band are exact, and each pin carries
# its own wire there (flow/abstract_pins.py).
if {$corner eq "SS"} {
  write_edge_abstract $view_dir/$level.lef
}
