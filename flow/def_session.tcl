# ============================================================================
# def_session.tcl
# Timing sessions on a stage's DEF
# ============================================================================

# The sessions whose timing is held against sign-off's read a stage's DEF,
# since their timer runs the SDC's port-budget helper as sign-off does (see
# the tools' README), and it reads no database of the layout tool.
proc read_stage_def {name corner} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::slice_master] && [info exists ::env(SLICE_VIEWS)]} {
    read_lef $::env(SLICE_VIEWS)/$::slice_master.lef
  }
  foreach lib $::slow_libs {
    read_liberty [corner_view $lib $corner]
  }
  read_def $::level_dir/$name.def
}

proc open_corner_def {name corner {sdc ""}} {
  if {$sdc eq ""} {
    set sdc constraints/$::level.sdc
  }
  set ::clock_tree_built 1
  read_stage_def $name $corner
  source $::platform/setRC.tcl
  read_spef $::level_dir/$name.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
