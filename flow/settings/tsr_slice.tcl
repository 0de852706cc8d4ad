# ============================================================================
# tsr_slice.tcl
# Layout settings of the slice partition
# ============================================================================

# ---------------------------------------------------------------- floorplan
set core_utilization  0.58
set die_width         196.020
set height_step       1.080
# The outline is frozen with the RTL, so the height no longer follows the
# cell area.
set die_height        76.680

set site              asap7sc7p5t
set row_height        0.270
set sram_master       fakeram7_64x256
set sram_channel      20.0
set sram_halo         2.0

set signal_layers     M2-M6
set clock_layers      M4-M6

# ---------------------------------------------------------------- pins
set side_pin_layer    M4
set bus_pin_layer     M5
set bus_pin_margin    2.0
set side_pin_margin   1.0

# ---------------------------------------------------------------- west keep-out
# Five M4 tracks, on every signal layer but the pin layer
set west_keepout_width  0.240
set west_keepout_layers {M2 M3 M5 M6}

# ---------------------------------------------------------------- taps
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      24

# ---------------------------------------------------------------- power grid
set rail_width        0.018
set rail_pitch        0.540
set m5_strap_width    0.120
set m5_strap_spacing  0.072
set m5_strap_pitch    5.400
set m5_strap_offset   0.300
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    5.400
set m6_strap_offset   0.513

# ---------------------------------------------------------------- placement
set place_density     0.70
set place_seed        1
# A request bit takes 2.0 um of cells (INVx4, AOI21xp5, OAI21x1, BUFx12f),
# 1023 um for 512 bits, or 5.3 rows of 195 um once taps and endcaps are out.
# The pins keep off the SRAM channel mouths and the straps, so a bit has only
# about 0.28 um of width where the pins lie, which needs 7 rows. A return
# bit takes 1.24 um (BUFx12f repeater, BUFx2 capture tap) and a control bit
# 0.97 um, 790 um in all, which 6 rows hold at about 70%.
set request_band_rows 7
set return_band_rows  6
set launch_flop_master     SDFHx4_ASAP7_75t_SL
set launch_inverter_master INVx3_ASAP7_75t_SL
set port_buffer       BUFx4_ASAP7_75t_R
set rf_band_width     12.0
set rf_band_ports     {rf_rd_* rf_wr_en rf_wr_addr* rf_wr_mask*}
set rf_band_buffer_ports {rf_wr_data*}

# ---------------------------------------------------------------- clock tree
set sram_clock_pin     clk
set clock_root_buffer  BUFx12_ASAP7_75t_SL
set clock_buffers      {BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_max_skew     30
set hold_margin        14
set capture_tap_buffer BUFx2_ASAP7_75t_R
set setup_margin       5

# ---------------------------------------------------------------- setup ECO
# The flow's timer reads bus captures about 15 ps worse than sign-off, so
# registers below 5 ps of setup slack after routing take their LVT twin.
# A fast register that launches a scan hop below 5 ps of hold takes its
# next slower twin.
set eco_setup_margin   5
set eco_hold_margin    5
set eco_port_offset    5
set eco_output_margin  10
# Read inputs whose port and hold buffers take their SLVT twins, while the
# input's own hold at the fast corner keeps the read margin. With the ECO
# margin of 5 ps the slice of run 050 kept RVT cells on 165 read inputs,
# and on the top of run 051 the window between setup at SS and hold at FF
# on slice 7's read inputs fell to 0.2 ps (-5.4 ps of hold at FF); with
# 2 ps, 49 read inputs keep some RVT cells (run 052).
set eco_slvt_input_ports rf_rd_data*
set eco_read_hold_margin 2

# ---------------------------------------------------------------- global route
set hold_kept_ports    {rf_rd_data* ret_in* ctl_in* rst_in_n}
set capture_tap_swap_setup 10

# Three tenths of every layer are held back for the detailed router. With
# none held back, 15% of the die was routed beyond what it can fill, in the
# SRAM pin channels and over the row.
set routing_adjustments {M2 0.30 M3 0.30 M4 0.30 M5 0.30 M6 0.30}

# ---------------------------------------------------------------- detailed route
set router_iterations  64
set first_routed_ports {req_out* ret_in* ctl_in* rst_in_n}
# A gap takes decap and fill of its neighbours' threshold, so all three
# flavors are offered.
set decap_masters     {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                       DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set filler_masters    {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ---------------------------------------------------------------- final
set gds_masters       {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds
                       asap7sc7p5t_28_SL_220121a.gds}

# ---------------------------------------------------------------- scan
set scan_chains       8
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master     DLLx1_ASAP7_75t_R
set synchronizer_pattern {}
