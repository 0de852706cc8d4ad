# ============================================================================
# final_parasitics.tcl
# Parasitics extracted from a routed DEF
# ============================================================================

source flow/common.tcl

# The top reads each slice as its abstract.
if {[info exists env(SLICE_VIEWS)]} {
  lappend macro_lefs $env(SLICE_VIEWS)/tsr_slice.lef
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file  [expr {[info exists env(EXTRACT_DEF)] ? $env(EXTRACT_DEF) : "$level_dir/final.def"}]
set spef_file [expr {[info exists env(EXTRACT_SPEF)] ? $env(EXTRACT_SPEF) : "$level_dir/final.spef"}]
read_def $def_file

# The libraries set the units in which the platform gives its via resistance.
read_timing_views
source $platform/setRC.tcl

extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
