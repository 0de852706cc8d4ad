# ============================================================================
# handoff.tcl
# Hand-off timing model, abstract and mode constraints
# ============================================================================

source flow/common.tcl

set step        $env(HANDOFF_STEP)
set handoff_dir $env(HANDOFF_DIR)
set work_dir    $env(HANDOFF_WORK)

file mkdir $handoff_dir $work_dir
read_db $level_dir/final.odb

# Worst setup and hold slack and setup TNS of the session, in ps
proc slack_figures {} {
  with_output_to_variable text {
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    report_tns -digits 4
  }
  set figures {}
  foreach line [split $text \n] {
    if {[regexp {^\s*worst slack (max|min)\s+(\S+)} $line -> side value]} {
      dict set figures $side $value
    } elseif {[regexp {^\s*tns\s+(?:max\s+)?(\S+)} $line -> value]} {
      dict set figures tns $value
    }
  }
  if {[dict size $figures] != 3} {
    error "handoff: slack figures not found in <$text>"
  }
  return $figures
}

# ================================================================ timing model
# Only this corner's views are loaded, the slice's among them, because with
# several corners in one session every model gets the slow clock-to-output.
if {$step eq "model"} {
  set corner $env(HANDOFF_CORNER)

  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_ _SS. _${corner}.] $lib]
  }

  # ---------------------------------------------------------------- constraints
  # The input driver would be counted into every arc of the model.
  set model_sdc $work_dir/${level}_$corner.model.sdc
  set sdc_in    [open constraints/$level.sdc]
  set sdc_out   [open $model_sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out

  set clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- output load
  # The model writer times every input check with each output at the design's
  # capacitance limit. The top's ports are budgeted and signed off at the
  # 10 fF of the constraints' set_load, so the model is bounded there.
  set output_load_bound 10
  set_max_capacitance $output_load_bound [current_design]
  source $platform/setRC.tcl
  read_spef $level_dir/final.spef

  # ---------------------------------------------------------------- views
  write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

  # As in the slice abstract, the real shapes within 1 um of the edges are
  # kept, where the chip's wires meet the pins, exact on the pin layers and
  # with each pin's own wire in the pin, and the rest is closed.
  if {$corner eq "SS"} {
    write_edge_abstract $handoff_dir/$level.lef
  }
}

# ================================================================ mode constraints
# The reference pins of the port delays are chosen with both corners and the
# extracted wires loaded, as the flow's final stage times the design.
if {$step eq "sdc"} {
  set mode $env(HANDOFF_MODE)

  read_corner_views
  read_spef $level_dir/final.spef

  set clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]

  set written $work_dir/$level.$mode.written.sdc
  write_sdc -digits 4 $written

  # ---------------------------------------------------------------- stand-alone copy
  # The writer names the slow library of every driving cell, which a session
  # at another corner does not have, so the library is left to the reader.
  set handle [open $written]
  set text   [read $handle]
  close $handle

  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
      regsub {\s-library\s+\S+} $line {} line
    }
    if {![regexp {^\s*#} $line] && [regexp {_(SS|TT|FF)_|\s-library\s} $line]} {
      error "handoff: a corner's library is still named in $written: $line"
    }
    lappend lines $line
  }

  # The units go first, so that a session in other units warns.
  set header {}
  while {[llength $lines] && [string match #* [lindex $lines 0]]} {
    lappend header [lindex $lines 0]
    set lines [lrange $lines 1 end]
  }

  set handle [open $handoff_dir/$level.$mode.sdc w]
  puts $handle [join $header \n]
  puts $handle "set_units -time ps -capacitance fF"
  puts $handle [join $lines \n]
  close $handle

  # ---------------------------------------------------------------- reference figures
  set figures [slack_figures]
  set handle  [open $work_dir/$level.$mode.slack w]
  puts $handle $figures
  close $handle
  puts "handoff: $level $mode $figures"
}

# ================================================================ read-back
# A fresh session reads the handed SDC alone. Any message while it is read,
# or a slack that differs from the session that wrote it, fails the check.
if {$step eq "check"} {
  set mode $env(HANDOFF_MODE)
  set sdc  $handoff_dir/$level.$mode.sdc

  read_corner_views
  read_spef $level_dir/final.spef

  if {[catch {with_output_to_variable messages {read_sdc $sdc}} problem]} {
    error "handoff: $sdc does not read back: $problem"
  }
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    error "handoff: $sdc reads back with messages:\n$messages"
  }

  set handle    [open $work_dir/$level.$mode.slack]
  set reference [string trim [read $handle]]
  close $handle

  set figures [slack_figures]
  dict for {name value} $reference {
    if {abs([dict get $figures $name] - $value) > 0.01} {
      error "handoff: $sdc gives $name [dict get $figures $name] ps, the project's constraints $value ps"
    }
  }
  puts "handoff: $sdc reads back alone, $figures"

  set handle [open $work_dir/$level.$mode.checked w]
  puts $handle $figures
  close $handle
}
