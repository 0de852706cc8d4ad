# ============================================================================
# route.tcl
# Decap, fill and detailed route
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- decap and fill
# Decap and fill go in before the wires, because cells added to a routed
# row can break spacing to them.
filler_placement [concat $decap_masters $filler_masters]
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
proc marked_nets {report} {
  if {![file exists $report]} {
    return {}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*srcs:.*?net:(\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

set drc_report $level_dir/reports/8_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1

# ---------------------------------------------------------------- cleanup
# A marker that the router cannot clear in place, such as a jog of two
# adjacent V5 cuts at a request pin over the SRAM row, clears once its nets
# are routed afresh. Their wires are removed and the route runs again, at
# most three times.
for {set round 0} {$round < 3 && [violation_count $drc_report] > 0} {incr round} {
  foreach name [marked_nets $drc_report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1
}

# ---------------------------------------------------------------- reports
set violations [violation_count $drc_report]
puts "route: $violations router violations"

# The flow gate reads the count from here.
set handle [open $level_dir/reports/route_violations.txt w]
puts $handle $violations
close $handle

save_stage 8_route
write_def $level_dir/8_route.def
