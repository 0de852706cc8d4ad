# ============================================================================
# gate_report.tcl
# Facts about a stage that CI holds to the pending list
# ============================================================================

source flow/common.tcl

set stage  $env(GATE_STAGE)
set report $level_dir/reports/gate_$stage.txt
set lines  {}

# A deliberately incomplete SDC replaces the level's one in the self-test
set sdc constraints/$level.sdc
if {[info exists env(GATE_SDC)]} {
  set sdc $env(GATE_SDC)
}

read_db $level_dir/$stage.odb
read_timing_views
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- constraints
check_setup -verbose -unconstrained_endpoints > $level_dir/reports/gate_${stage}_unconstrained.txt
check_setup -verbose -no_clock -no_input_delay -multiple_clock -loops -generated_clocks \
  > $level_dir/reports/gate_${stage}_setup.txt

# ---------------------------------------------------------------- timing
lappend lines "setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
lappend lines "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"

# ---------------------------------------------------------------- placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend lines "placement fail"
  puts "placement: $message"
} else {
  lappend lines "placement ok"
}

# ---------------------------------------------------------------- supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend lines "supply_$net fail"
    puts "supply $net: $message"
  } else {
    lappend lines "supply_$net ok"
  }
}

# ---------------------------------------------------------------- routing
set routed 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    incr unrouted
  } else {
    incr routed
  }
}
if {$routed == 0} {
  lappend lines "routing none"
} else {
  lappend lines "unrouted_nets $unrouted"
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
