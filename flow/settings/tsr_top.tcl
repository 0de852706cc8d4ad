# ============================================================================
# tsr_top.tcl
# Layout settings of the top level
# ============================================================================

# ---------------------------------------------------------------- floorplan
set slice_master      tsr_slice
set site              asap7sc7p5t
set row_height        0.270

# Slice origins sit on a grid that is a whole number of sites and of M5
# tracks across, and of rows and M4 tracks up, so that every slice pin lies
# on a track of the top.
set slice_grid_x      0.432
set slice_grid_y      2.160

set west_column       8.208
set slice_edge_gap    0.108
set channel_target    10.0
set channel_limit     12.0
set north_strip       4.320
set top_utilization   0.58
set band_utilization  0.60

set signal_layers     M2-M7
set clock_layers      M4-M7

# ---------------------------------------------------------------- pins
set side_pin_layer    M4
set south_pin_layer   M5
set south_pin_margin  2.0
set track_pitch       0.048
set track_offset      0.012

# ---------------------------------------------------------------- taps
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      24

# ---------------------------------------------------------------- power grid
set rail_width        0.018
set rail_pitch        0.540

# The M5 straps of the top continue those of the slices (0.300 um into the
# slice), so the bus tracks that the slices keep free stay free in the top.
set m5_strap_width    0.120
set m5_strap_spacing  0.072
set m5_strap_pitch    5.400
set m5_strap_offset   [expr {fmod($west_column + 0.300, $m5_strap_pitch)}]
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    5.400
set m6_strap_offset   0.513
# M7 and M8 at half the M9 pitch: at 10.8 and 21.6 um the slices' supply
# pins sat 14.2 mV (2.02%) below the M9 straps against the top's 2% share.
# The own drop analysis of the routed top read 13.5 mV before, 10.9 mV with
# the M7 pitch halved, and 8.4 mV with the M8 pitch halved as well.
set m7_strap_width    0.544
set m7_strap_spacing  0.320
set m7_strap_pitch    5.400
set m7_strap_offset   1.000
set m8_strap_width    1.600
set m8_strap_spacing  1.000
set m8_strap_pitch    10.800
set m8_strap_offset   2.000
set m9_strap_width    1.600
set m9_strap_spacing  1.000
set m9_strap_pitch    21.600
set m9_strap_offset   2.000
set supply_pin_layers M9

# Cut pitches that keep the stacked vias above M6 within the spacing rules
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# The platform leaves M8 and M9 without resistance, which stops power
# analysis. Values of the extraction rules, in kohm per um.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ---------------------------------------------------------------- placement
set place_density     0.80
set place_seed        1
set tie_separation    0.5
set port_buffer       BUFx4_ASAP7_75t_R
set column_lanes      4
set test_slew_margin  20

# ---------------------------------------------------------------- clock tree
# The spine of the slice clocks runs up the west column on M7.
set clock_root_buffer  BUFx12_ASAP7_75t_SL
# One clock_root_buffer in a slice's delay chain, mean of SS and FF
set slice_delay_step   17.0
set clock_buffers      {BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_max_skew     30
set spine_layer        M7
set spine_width        0.160
set spine_spacing      0.064
set request_capture_gate u_core.u_request_output.u_capture_gate.u_icg
set request_margin     20
# Fast-corner delay of one clock_root_buffer in the capture tree, and the
# hold that the request capture registers must keep after it
set request_hold_step  15
set request_hold_guard 10
set setup_margin       5
# The register-file inputs have about 16 ps between their setup and hold
# checks, so a hold margin of 10 ps cost them a hold buffer and 36 ps of
# setup. Hold is repaired to 3 ps over the 8 ps of uncertainty.
set hold_margin        3

# ---------------------------------------------------------------- global route
# As in the slice, three tenths of every layer are held back for the
# detailed router.
set routing_adjustments {M2 0.30 M3 0.30 M4 0.30 M5 0.30 M6 0.30 M7 0.30}

# ---------------------------------------------------------------- detailed route
set router_iterations  64
set decap_masters     {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                       DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_masters    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- repair on extracted wires
# On the first layout repaired here, sign-off read every register-file input
# 1.8 to 7.4 ps worse for setup than the flow's own extraction, by slice,
# and up to 2.5 ps worse for hold. Repair keeps both margins where the
# inputs' window allows, and hold gives way to setup where it does not.
set routed_setup_margin 4
set routed_hold_margin  2
set routed_dont_use     {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set routed_rounds       2

# ---------------------------------------------------------------- final
set gds_masters       {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds
                       asap7sc7p5t_28_SL_220121a.gds}

# ---------------------------------------------------------------- scan
set scan_chains       16
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master     DLLx1_ASAP7_75t_R
set synchronizer_pattern {*sync.stage1*}
