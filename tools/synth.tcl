# ============================================================================
# synth.tcl
# Synthesis of one level to a gate netlist
# ============================================================================

# ---------------------------------------------------------------- inputs
set top       $env(SYNTH_TOP)
set sources   $env(SYNTH_SOURCES)
set sdc       $env(SYNTH_SDC)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
set blackbox  [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(THREADS)

# ---------------------------------------------------------------- libraries
# Slow corner in three thresholds; the first file sets ps and fF, so the
# macro's view in ns and pF comes last.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, and scan cells come from the layout flow. Clock
# gates are only those of the wrapper, as no gating is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF*}

# ---------------------------------------------------------------- design
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach module $blackbox {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- build
synthesize -stages $reports/../1_synth_stages

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells.txt
report_design_area            > $reports/synth_area.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20  > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv

write_netlist $netlist
