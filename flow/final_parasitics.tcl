# ============================================================================
# final_parasitics.tcl
# Hand-off parasitics, extracted from the final DEF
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
read_def $level_dir/final.def

# The libraries set the units in which the platform gives its via resistance.
read_timing_views
source $platform/setRC.tcl

extract_parasitics -ext_model_file $rc_rules
write_spef $level_dir/final.spef
