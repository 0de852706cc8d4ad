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

if {[file exists $level_dir/9_eco.tcl]} {
  source $level_dir/9_eco.tcl
  puts "final: $eco_swaps registers swapped by the setup ECO"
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
