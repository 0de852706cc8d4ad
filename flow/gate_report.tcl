# ============================================================================
# gate_report.tcl
# Facts about a stage that CI holds to the pending list
# ============================================================================

source flow/common.tcl
source flow/def_session.tcl

set stage  $env(GATE_STAGE)
set corner $env(GATE_CORNER)
set lines  {}

# A deliberately incomplete SDC replaces the level's one in the self-test
set sdc constraints/$level.sdc
if {[info exists env(GATE_SDC)]} {
  set sdc $env(GATE_SDC)
}

# Behind the clock tree the budgets count from its mean arrival, and a
# routed stage is timed on extracted wires.
set tree_built [expr {$stage ni {2_floorplan 3_pdn 4_scan 5_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# One corner a session, as sign-off times it, on the stage's DEF
read_stage_def $stage $corner
read_sdc $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set wired 1
    break
  }
}
# The final stage leaves the parasitics of its own extraction, which are
# sign-off's. An earlier routed stage is extracted here.
if {[file exists $level_dir/$stage.spef]} {
  read_spef $level_dir/$stage.spef
} elseif {$wired} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $level_dir/reports/gate_$stage.spef
  read_spef $level_dir/reports/gate_$stage.spef
} else {
  estimate_parasitics -placement
}

# The SDC is read again on the parasitics, so that the port budgets hang on
# the register that sign-off takes for the mean clock arrival.
if {$tree_built} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- timing
lappend lines "setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
lappend lines "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"

proc write_facts {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# The fast corner adds its slack alone.
if {$corner ne "slow"} {
  write_facts $level_dir/reports/gate_${stage}_$corner.txt $lines
  exit
}

# ---------------------------------------------------------------- constraints
check_setup -verbose -unconstrained_endpoints > $level_dir/reports/gate_${stage}_unconstrained.txt
check_setup -verbose -no_clock -no_input_delay -multiple_clock -loops -generated_clocks \
  > $level_dir/reports/gate_${stage}_setup.txt

# Input ports that drive nothing have no timing check; they are listed so
# that the gate can tell them from endpoints that lack a constraint.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unread [$bterm getName]
  }
}
set handle [open $level_dir/reports/gate_${stage}_unread.txt w]
puts $handle [join $unread "\n"]
close $handle

# The first stage of a reset synchronizer is reached only from an input with
# no input delay, so check_setup lists it as unconstrained although a maximum
# delay bounds it. Endpoints with such a bound are listed for the gate.
set bounded {}
set handle [open $level_dir/reports/gate_${stage}_unconstrained.txt]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line]} {
    continue
  }
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
    lappend bounded $name
  }
}
close $handle
set handle [open $level_dir/reports/gate_${stage}_bounded.txt w]
puts $handle [join $bounded "\n"]
close $handle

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

# ---------------------------------------------------------------- router violations
# A routed stage must have the detailed router's count, or the gate fails.
if {$routed > 0} {
  set count_file $level_dir/reports/route_violations.txt
  if {![file exists $count_file]} {
    error "gate: $stage is routed but $count_file is missing"
  }
  set handle [open $count_file]
  set violations [string trim [read $handle]]
  close $handle
  lappend lines "router_violations $violations"
}

write_facts $level_dir/reports/gate_$stage.txt $lines
