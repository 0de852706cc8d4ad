# ============================================================================
# groute.tcl
# Global route and timing repair on routes
# ============================================================================

source flow/common.tcl

set clock_tree_built 1
set fast_corner      1
open_stage 6_cts

# ---------------------------------------------------------------- layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- route
global_route \
  -congestion_report_file $level_dir/reports/7_groute_congestion.rpt \
  -allow_congestion \
  -verbose

# ---------------------------------------------------------------- timing on routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repaired cells are legalized and their nets routed again in one
# incremental pass.
global_route -start_incremental
keep_capture_taps 1
repair_timing -setup -setup_margin $setup_margin
puts "groute: [keep_capture_taps 0] capture taps after setup repair"

# Hold repair on global routes gave the register-file read inputs and the
# south bus capture taps a further buffer where they already met hold at
# both corners. The extracted wires did not need it, since sign-off still
# read about 20 ps of hold slack at the fast corner on those ends, and it broke
# setup against their input budgets. The nets from each such port through
# its buffers to the registers are kept from hold repair here, if the port
# keeps the hold margin. With less, the extracted wires took up to 8 ps more.
set kept_nets {}
if {[info exists hold_kept_ports]} {
  set block [ord::get_db_block]
  foreach port [get_ports $hold_kept_ports] {
    set path [find_timing_paths -from $port -path_delay min]
    if {[llength $path] == 0 || [$path slack] < $hold_margin * 1e-12} {
      continue
    }
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  puts "groute: [llength $kept_nets] port nets kept from hold repair"
}

repair_timing -hold -hold_margin $hold_margin

foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Setup repair works from the worst end, here a bus crossing that it may
# not change, and leaves capture registers a few ps short. A capture tap
# whose path keeps less than the given setup slack at the slow corner, and
# at least the hold margin at the fast one, takes its SLVT twin.
if {[info exists capture_tap_swap_setup]} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match capture_tap* [$inst getName]] || ![string match *_R $master]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set late   [find_timing_paths -through $output -path_delay max]
    set early  [find_timing_paths -through $output -path_delay min]
    if {[llength $late] == 0 || [llength $early] == 0} {
      continue
    }
    if {[$late slack] < $capture_tap_swap_setup * 1e-12 && [$early slack] >= $hold_margin * 1e-12} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
      incr swapped
    }
  }
  puts "groute: $swapped capture taps swapped to SLVT"
}

detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/7_groute_congestion_final.rpt
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/7_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $level_dir/reports/7_groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/7_groute_electrical.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_vt_share

save_stage 7_groute
write_def $level_dir/7_groute.def
