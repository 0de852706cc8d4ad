# ============================================================================
# tsr_slice.sdc
# Slice constraints for layout, test inputs free
# ============================================================================

source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
  set core_period 740.7
}

# ---------------------------------------------------------------- core_clk
set setup_uncertainty 22

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  8                  [get_clocks core_clk]

# ---------------------------------------------------------------- mode
if {[info exists test_inputs]} {
  # Sign-off modes hold test_mode. The flow leaves it and scan_en free, so
  # that shift paths through the scan muxes get hold repair.
  set_case_analysis $test_inputs [get_ports test_mode]
  if {$test_inputs} {
    # Shift holds scan_en at 1 on the flops, never on the clock gates, whose
    # clock it would stop. Its transition into the flops, between shift and
    # capture, is timed in neither mode, because both hold it there.
    source [file dirname [info script]]/scan_enable.tcl
    hold_scan_enable_at_registers 1
  } else {
    # Functional mode never shifts
    set_case_analysis 0 [get_ports scan_en]
  }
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

set core [at_mean_arrival core_clk]

# A path that enters or leaves the slice at a bus pin is checked here against
# the slice's mean clock arrival, which the timer derates late at one end and
# early at the other: 5% of about 210 ps of insertion, twice. On the flat
# traverse that derate falls on the launch and capture trees once, and the
# budget table of the plan already holds it, so the outside delays of the bus
# ports give it back.
set latency_derate 21

# ---------------------------------------------------------------- register file
# The bank keeps 482 ps and the top's west-column buffer takes 25 ps. At the
# top the slice's registers sit about 470 ps down the clock tree, whose 5%
# derate costs a port path about 47 ps there against about 20 ps in the slice
# alone, so the slice also gives up the difference of 27 ps.
set rf_outside [expr {482 + 25 + 27}]

set_input_delay  {*}$core -max $rf_outside [get_ports rf_rd_data*]
set_input_delay  {*}$core -min 0           [get_ports rf_rd_data*]
set_output_delay {*}$core -max $rf_outside [get_ports {rf_rd_en rf_rd_addr* rf_wr_*}]
set_output_delay {*}$core -min 0           [get_ports {rf_rd_en rf_rd_addr* rf_wr_*}]

# ---------------------------------------------------------------- request bus
# A launch or the station register must reach req_out within 160 ps of the
# clock. req_in is given the same 160 ps less one 100 ps crossing, so a bit
# that passes through leaves within its crossing budget. With the station in
# slice 3, no cycle holds more than three crossings.
set launch_budget   160
set request_cross   100
set request_out     [expr {$core_period - $setup_uncertainty - $launch_budget - $latency_derate}]
set request_in      [expr {$launch_budget - $request_cross}]

# The three position registers load a decode of the slice_id strap, which
# the top ties, so in the functional mode they hold one value from the first
# edge on (assertion position_static). In the shift mode they shift with
# their chain, but then every register that the request bus reaches is a
# scan flop taking its scan input. Their paths to the feed disable of the
# 512 merge gates and the launch enable of the 512 local gates are therefore
# not timed. Their scan hops and their loads in the station register's
# enable and data stay timed.
set_false_path -from [get_cells {u_launch.station$* u_launch.delayed$* u_launch.passing$*}] \
  -through [get_pins {u_launch.u_merge.g_bit*.u_merge/A2 u_launch.u_merge.g_bit*.u_local/A2}]

# The earliest request bit leaves the slice above 49 ps after its mean clock
# arrival at the fast corner (its launch register, local and merge gates and
# output buffer, from the slice's view). The slices' clock arrivals at the top
# spread by up to 20 ps, so 25 ps is taken. With 0, hold repair put three
# buffers in front of the station register, and the station traverse lost
# 60 ps at the slow corner.
set request_early   25

set_input_delay  {*}$core -max $request_in    [get_ports req_in*]
set_input_delay  {*}$core -min $request_early [get_ports req_in*]
set_output_delay {*}$core -max $request_out [get_ports req_out*]
set_output_delay {*}$core -min 0            [get_ports req_out*]

# ---------------------------------------------------------------- return, control and reset
# Each bit reaches its capture register within 130 ps of the south pin,
# setup included. A scan flop's setup alone is about 50 ps at the slow corner,
# and the capture registers' clock arrivals spread about 30 ps either side of
# the mean, so the plan's first 40 ps could not be met; the return path still
# keeps 112 ps.
set capture_budget  130
set return_cross    50
set capture_in      [expr {$core_period - $setup_uncertainty - $capture_budget - $latency_derate}]

set_input_delay  {*}$core -max $capture_in [get_ports {ret_in* ctl_in* rst_in_n}]
# The earliest bit leaves the top's broadcast register, whose clock-to-output
# is above 15 ps at the fast corner.
set return_early    15

set_input_delay  {*}$core -min $return_early [get_ports {ret_in* ctl_in* rst_in_n}]

# Each bit also crosses to its north pin in 50 ps. The crossing is an
# ordinary clocked path from the input delay, so the output delay leaves the
# capture budget less the crossing. Both ends then follow the tree.
set return_out      [expr {$capture_budget - $return_cross}]

set_output_delay {*}$core -max $return_out [get_ports {ret_out* ctl_out* rst_out_n}]
set_output_delay {*}$core -min 0           [get_ports {ret_out* ctl_out* rst_out_n}]

# ---------------------------------------------------------------- test and strap
# Every slice chain runs straight to its own scan port at the top.
set_input_delay  {*}$core -max 200 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# slice_id is a strap that the top ties to constants and that never
# switches (assertion slice_id_static), so it arrives at no time after the
# clock. Its paths keep only a bound of one period, so that no repair works
# on them.
set_input_delay  {*}$core -max 0 [get_ports slice_id*]
set_input_delay  {*}$core -min 0 [get_ports slice_id*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports slice_id*]
# Same reason, for hold
set_false_path -hold -from [get_ports slice_id*]
