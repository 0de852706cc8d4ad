# ============================================================================
# view_timing.tcl
# Strip traverses of the top timed on slice views, one corner a session
# ============================================================================

set env(LEVEL) tsr_top
source flow/common.tcl

set mode     $env(FLAT_MODE)
set corner   $env(FLAT_CORNER)
set top_spef $env(FLAT_TOP_SPEF)
set out_dir  $env(FLAT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- design
# The top's netlist with every slice as its timing view, the top's own
# parasitics and one corner's views, as sign-off times the top. This runs in
# OpenROAD, whose timer runs the SDC's port-budget helper as sign-off does
# (see the tools' README).
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $env(SLICE_VIEWS)/$slice_master.lef
foreach lib $slow_libs {
  read_liberty [corner_view $lib $corner]
}
read_verilog $env(FLAT_TOP_NETLIST)
link_design tsr_top

set clock_tree_built 1
read_sdc constraints/tsr_top.$mode.sdc
set_propagated_clock [all_clocks]
if {$top_spef ne "none"} {
  read_spef $top_spef
}
# The SDC is read again on the parasitics, so that the port budgets hang on
# the register that sign-off takes for the mean clock arrival.
read_sdc constraints/tsr_top.$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- budgets
# Flat timing must hold the top's ports to the same budgets. Re-derived in a
# flat session, they would hang on the register nearest a mean clock arrival
# that the slices' own registers join, which moved the reference by 4.9 ps
# (the flat-timing record). The constraints as this session resolved them,
# reference pins included, are written for the flat session.
write_sdc -no_timestamp -digits 4 $out_dir/tsr_top_${mode}_$corner.sdc

# ---------------------------------------------------------------- clocked registers
# Every register of the top and every slice must see a rising clock, or the
# paths into it go untimed and the traverses below compare less than all.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable arrival [list report_arrival $pin]
  if {![regexp {\^\) r [0-9]} $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "view_timing: [llength $unclocked] register clock pins without a rising clock, such as [lindex $unclocked 0]"
}

# ---------------------------------------------------------------- traverses
# Each traverse is named by the slice pins it passes, so that the flat
# session can time the same paths through the same pins.
set handle [open rtl/common/tsr_pkg.sv]
regexp {REQ_STATION_SLICE\s*=\s*(\d+)} [read $handle] -> station_index
close $handle
set north   {g_slice\[7\].u_slice}
set station "g_slice\\\[$station_index\\\].u_slice"
set capture [get_cells u_core.u_request_output.capture*]

set traverses [list \
  request         [list -through [get_pins $north/req_out*]   -to [get_pins $station/req_in*]] \
  request_station [list -through [get_pins $station/req_out*] -to $capture] \
  return          [list -from [get_cells u_core.u_return_broadcast.*] -to [get_pins $north/ret_in*]] \
  control         [list -from [get_cells u_core.u_control_bus.*]      -to [get_pins $north/ctl_in*]]]

set checks [expr {$corner eq "slow" ? {max setup min hold} : {min hold}}]
set report [open $out_dir/view_traverse_${mode}_$corner.txt w]
foreach {name selection} $traverses {
  foreach {delay check} $checks {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack {*}$selection]
    if {[llength $paths] == 0} {
      puts $report [format "%-16s %-6s %-6s %10s" $name $corner $check none]
      continue
    }
    puts $report [format "%-16s %-6s %-6s %10.1f" $name $corner $check [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
  if {$corner eq "slow"} {
    report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 1 \
      > $out_dir/view_traverse_${name}_$mode.txt
  }
}
close $report
