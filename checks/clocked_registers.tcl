# ============================================================================
# clocked_registers.tcl
# Rising clock at every register of one level and mode
# ============================================================================

source flow/common.tcl

set mode     $env(CLOCK_MODE)
set sdc      $env(CLOCK_SDC)
set netlist  $env(CLOCK_NETLIST)
set report   $env(CLOCK_REPORT)

# ---------------------------------------------------------------- design
# The level's routed netlist, a slice as its slow view at the top, read in
# OpenROAD as sign-off reads it. Wires do not decide which edges reach a pin,
# so no parasitics are read.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "tsr_top"} {
  read_lef $env(SLICE_VIEWS)/$slice_master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- clock pins
set pins      [all_registers -clock_pins]
set unclocked {}
foreach pin $pins {
  with_output_to_variable arrival [list report_arrival $pin]
  if {![regexp {\^\) r [0-9]} $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}

# ---------------------------------------------------------------- verdict
if {[llength $pins] == 0} {
  set verdict "FAIL $level $mode: no register clock pins found"
} elseif {[llength $unclocked] > 0} {
  set verdict "FAIL $level $mode: [llength $unclocked] of [llength $pins] register clock pins without a rising clock, such as [lindex $unclocked 0]"
} else {
  set verdict "CLOCKED REGISTERS PASS $level $mode: every one of [llength $pins] register clock pins has a rising clock"
}
set handle [open $report w]
puts $handle $verdict
close $handle
if {![string match "CLOCKED*" $verdict]} {
  exit 1
}
