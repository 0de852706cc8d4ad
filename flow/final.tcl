# ============================================================================
# final.tcl
# Hand-off database, netlist, parasitics and timing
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
# Extraction drops the router's patches, so the database and DEF are
# written first.
save_stage final
write_def $level_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level_dir/final.v

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef

# ---------------------------------------------------------------- reports
# Slack is reported by flow/final_timing.tcl, one corner a session.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/9_final_electrical.txt
report_clock_skew -digits 1 > $level_dir/reports/9_final_skew.txt
report_design_area
report_vt_share
