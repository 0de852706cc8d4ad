# ============================================================================
# netlist.tcl
# Functional netlist of a stage for equivalence
# ============================================================================

source flow/common.tcl

set stage   $env(NETLIST_STAGE)
set netlist $env(NETLIST_OUT)

read_db $level_dir/$stage.odb

# The scan outputs are taken off, because the RTL ties them low and the
# check compares the functional mode alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
