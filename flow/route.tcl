# ============================================================================
# route.tcl
# Decap, fill and detailed route
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- decap and fill
# Decap and fill go in before the wires, because cells added to a routed
# row can break spacing to them.
filler_placement [concat $decap_masters $filler_masters]
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route
set drc_report $level_dir/reports/8_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $router_iterations \
  -verbose 1

# ---------------------------------------------------------------- reports
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations router violations"

# The flow gate reads the count from here.
set handle [open $level_dir/reports/route_violations.txt w]
puts $handle $violations
close $handle

save_stage 8_route
write_def $level_dir/8_route.def
