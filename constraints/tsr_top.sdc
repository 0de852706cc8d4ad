# ============================================================================
# tsr_top.sdc
# Top-level constraints for layout, test inputs free
# ============================================================================

source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
  set core_period 740.7
}
if {![info exists fabric_period]} {
  set fabric_period 2000
}

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name fab_clk  -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup 22 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

# ---------------------------------------------------------------- mode
if {[info exists test_inputs]} {
  # Sign-off modes hold test_mode, which selects the reset source and is
  # static in every mode. The flow leaves it and scan_en free, so that shift
  # paths through the scan muxes get hold repair.
  set_case_analysis $test_inputs [get_ports test_mode]
  if {$test_inputs} {
    # Shift holds scan_en at 1 on the flops and slice pins, never on the clock
    # gates, whose clock it would stop. Its transition into the flops, between
    # shift and capture, is timed in neither mode, because both hold it there.
    source [file dirname [info script]]/scan_enable.tcl
    hold_scan_enable_at_registers 1
  } else {
    # Functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # test_mode only selects the reset source and is static in every mode. The
  # flow holds it at 0, so that its port delay is not timed through the reset
  # multiplexer into every flop; the shift mode times the other arm.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en switches between shift and capture, which no sign-off mode times
  # at the flops. Its setup at the functional period is dropped in the flow,
  # since it reaches slice 7 over 700 um and repair would chain buffers for
  # it; hold stays checked.
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# ================================================================ core_clk

# ---------------------------------------------------------------- register file
set rf_outside 482

set_input_delay  {*}$core -max $rf_outside [get_ports rf_rd_data*]
set_input_delay  {*}$core -min 0           [get_ports rf_rd_data*]
set_output_delay {*}$core -max $rf_outside [get_ports {rf_rd_en* rf_rd_addr* rf_wr_*}]
set_output_delay {*}$core -min 0           [get_ports {rf_rd_en* rf_rd_addr* rf_wr_*}]

# ---------------------------------------------------------------- sampler
set sampler_outside 333
set sampler_inputs  [get_ports {smp_req_credit smp_rsp_valid smp_rsp_data* smp_rsp_tag* smp_rsp_pos*}]
set sampler_outputs [get_ports {smp_req_valid smp_req_data* smp_req_tag* smp_req_pos* smp_req_last smp_req_lanes* smp_req_desc* smp_rsp_credit}]

set_input_delay  {*}$core -max $sampler_outside $sampler_inputs
set_input_delay  {*}$core -min 0                $sampler_inputs
set_output_delay {*}$core -max $sampler_outside $sampler_outputs
set_output_delay {*}$core -min 0                $sampler_outputs

# ---------------------------------------------------------------- sequencer
set sequencer_outside 296

set_input_delay  {*}$core -max $sequencer_outside [get_ports {seq_valid seq_instr*}]
set_input_delay  {*}$core -min 0                  [get_ports {seq_valid seq_instr*}]
set_output_delay {*}$core -max $sequencer_outside [get_ports {seq_ready seq_src_* seq_done_*}]
set_output_delay {*}$core -min 0                  [get_ports {seq_ready seq_src_* seq_done_*}]

# ---------------------------------------------------------------- request bus
set station_slice {g_slice\[3\].u_slice}

if {![info exists test_inputs] || $test_inputs == 0} {
  # The station slice registers the request bus and drives req_out from that
  # register alone, but its timing view keeps the req_in to req_out arc that
  # the other positions use. Paths through both pins of that slice are false,
  # and its station_blocks_feed assertion holds it to this in every bench run.
  # In the shift mode the position register is on a chain, so the path is
  # timed there at the shift period.
  set_false_path -through [get_pins $station_slice/req_in*] -through [get_pins $station_slice/req_out*]
}

# ---------------------------------------------------------------- test
# Every chain, of the top or of a slice, starts and ends at its own port. The
# last chain of the top holds the fabric-clock flops and is timed on fab_clk.
set fabric_chain [expr {16 - 1}]
set scan_ports   [llength [get_ports scan_in*]]

# Sign-off's reader takes no -regexp, so the core chains are named one by one.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core -max 200 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max 200 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$fabric -max 200 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay  {*}$fabric -min 0   [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 200 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0   [get_ports "scan_out\[$fabric_chain\]"]

if {$core_period < 1000} {
  # Scan ports carry data only while scan_en is 1, which happens only in the
  # shift mode at 10 ns, and that mode times these paths. With scan_en at 0
  # no scan flop selects its SI pin, and scan_out carries no information, so
  # the port paths are false for setup at the functional period (proved by
  # the equivalence run, which holds scan_en at 0 with the scan ports
  # removed). Hold does not depend on the period and stays checked, because
  # without it the shift mode missed hold by 72 ps at scan_in.
  set_false_path -setup -from [get_ports scan_in*]
  # Same reason, for the chain ends
  set_false_path -setup -to [get_ports scan_out*]
}

# ---------------------------------------------------------------- core reset
# core_rst_n asserts and releases at any time and reaches only the first
# stage of its synchronizer, and the flops directly only in test mode. It gets
# no input delay, and the bound of one core period keeps its wire short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports core_rst_n]

# ================================================================ fab_clk

# ---------------------------------------------------------------- AHB-Lite
set bus_outside 800

set_input_delay  {*}$fabric -max $bus_outside [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric -min 0            [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max $bus_outside [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0            [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# ---------------------------------------------------------------- fabric reset
# fab_rst_n asserts and releases at any time and reaches only the first stage
# of its own synchronizer on fab_clk, and the fabric flops directly only in
# test mode. It gets no input delay, and the bound of one fabric period keeps
# its wire short.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports fab_rst_n]

# ================================================================ crossings

# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or a held word that is read only after the synchronized request, at least
# two receiving clocks later, so one core period bounds the skew between
# the bits of a word and keeps it ahead of its request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same bound for the crossings into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk]  -to [get_clocks core_clk]

# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Same reason, for the crossings into the core
set_false_path -hold -from [get_clocks fab_clk]  -to [get_clocks core_clk]
