# ============================================================================
# scan_swap.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

source flow/common.tcl

open_stage 3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- swap
# The master cannot be swapped in place, as the scan cell has two more pins.
# Each flop is rebuilt under its own name with the same clock, data and output
# nets, and its scan enable on the port. SI stays open until the chains are
# stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$vt"]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan: $swapped flip-flops swapped"

save_stage 4_scan
