# ============================================================================
# ir_drop.tcl
# Static IR drop of one level, typical corner
# ============================================================================

source flow/common.tcl

set layout  $env(IR_LAYOUT)
set out_dir $env(IR_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------- design
# The top reads each slice as its abstract and its typical timing model.
read_db $layout
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
if {$level eq "tsr_top"} {
  read_liberty $env(SLICE_VIEWS)/tsr_slice_TT.lib
}

set clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set wired 1
    break
  }
}
if {$wired} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out_dir/$level.spef
  read_spef $out_dir/$level.spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- power
# No workload has run on this layout yet, so every net toggles at the
# default activity. Each SRAM draws the specification's 3 mW, and each
# slice at the top what its own run gave.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1

set sram_count 0
set slice_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
    incr sram_count
  } elseif {$master eq "tsr_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$env(SLICE_POWER_MW) * 1e-3}]
    incr slice_count
  }
}

# ---------------------------------------------------------------- drop
# The grid is fed on its top straps, where the parent level or the package
# joins it. The worst drop is read from the voltage at every cell pin.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $out_dir/ir_drop.txt w]
puts $report "level $level"
puts $report "layout $layout"
puts $report "supply_v $supply"
puts $report "srams $sram_count"
puts $report "slices $slice_count"
if {$slice_count > 0} {
  puts $report "slice_power_mw $env(SLICE_POWER_MW)"
}

foreach net {VDD VSS} {
  set voltages $out_dir/${net}_voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  puts $report "voltage_file_$net $voltages"
}

# Power of the level with the macros as set above, which the top takes for
# each slice. The groups are total, sequential, combinational, clock, macro
# and pad, four figures each.
set groups [sta::design_power [sta::cmd_corner]]
set level_power [expr {[lindex $groups 3] - [lindex $groups 19] + 0.003 * $sram_count}]
if {$slice_count > 0} {
  set level_power [expr {$level_power + $slice_count * $env(SLICE_POWER_MW) * 1e-3}]
}
puts $report [format "level_power_mw %.3f" [expr {$level_power * 1e3}]]
close $report
