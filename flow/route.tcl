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

# ---------------------------------------------------------------- bus nets first
# The global router gave the M5 tracks over the SRAM row to SRAM pin nets
# and sent a fifth of the bus bits round them, some by 50 um. The bus nets
# that cross the row are therefore routed alone first, and all other nets
# after them. Both routers pass over special nets, so the others are marked
# special for the first pass.
if {[info exists first_routed_ports]} {
  set held  {}
  set first_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set first 0
    foreach bterm [$net getBTerms] {
      foreach pattern $first_routed_ports {
        if {[string match $pattern [$bterm getName]]} {
          set first 1
        }
      }
    }
    if {$first} {
      incr first_count
    } else {
      $net setSpecial
      lappend held $net
    }
  }
  puts "route: $first_count bus nets routed first"

  global_route -allow_congestion
  detailed_route -output_drc $level_dir/reports/8_route_first_drc.rpt -droute_end_iter $router_iterations -verbose 1

  foreach net $held {
    $net clearSpecial
  }
  global_route -allow_congestion -congestion_report_file $level_dir/reports/8_route_congestion.rpt
}

# ---------------------------------------------------------------- all nets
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
