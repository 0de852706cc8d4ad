# ============================================================================
# abstract.tcl
# Slice abstract and timing view, one corner
# ============================================================================

source flow/common.tcl

set corner   $env(VIEW_CORNER)
set source   $env(VIEW_SOURCE)
set view_dir $env(VIEW_DIR)

# ---------------------------------------------------------------- libraries
# Only this corner's views are loaded, because with several corners in one
# session every view gets the slow clock-to-output. The SRAM has a typical
# view only and keeps it.
read_db $level_dir/$source.odb

foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# ---------------------------------------------------------------- constraints
# The input driver would be counted into every arc of the model, so the SDC
# is read without its set_driving_cell lines.
set sdc_file $view_dir/${level}_$corner.sdc
set sdc_in   [open constraints/$level.sdc]
set sdc_out  [open $sdc_file w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
