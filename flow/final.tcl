# ============================================================================
# final.tcl
# Setup ECO, hand-off database and netlist
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 8_route

# ---------------------------------------------------------------- setup ECO
# flow/eco_find.tcl lists the registers that take their LVT twin. The swap
# keeps every wire, so the routed database needs no new routing.
set eco_swaps 0
proc eco_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr ::eco_swaps
}

set eco_resizes 0
proc eco_resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr ::eco_resizes
}

if {[file exists $level_dir/9_eco.tcl]} {
  source $level_dir/9_eco.tcl
  puts "final: $eco_swaps cells swapped and $eco_resizes port buffers resized by the setup ECO"
}

# A resized buffer has another footprint, so the cells are legalized and
# the changed nets routed again.
if {$eco_resizes > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  remove_fillers
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  filler_placement [concat $decap_masters $filler_masters]
  global_connect
  set drc_report $level_dir/reports/9_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $router_iterations -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$violations > 0} {
    error "final: $violations router violations after the ECO route"
  }
}

# ---------------------------------------------------------------- views
# The parasitics are extracted from the DEF by flow/final_parasitics.tcl,
# and timed by flow/final_timing.tcl.
save_stage final
write_def $level_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/final.v

# ---------------------------------------------------------------- reports
report_design_area
report_vt_share
