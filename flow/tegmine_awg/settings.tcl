set build_dir $::env(BUILD_DIR)

# design
set top tegmine_awg
set channel_master awg_channel
set channel_pattern {g_channel\\?\[([0-9]+)\\?\]\.u_channel}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set layout_grid 0.432
set channel_gap 2.028
set channel_pitch_grid 0.048
set channel_height_grid 0.576
# south row, then the north row, mirrored so that its clock and control pins face the spine band
set channel_row_orients {R0 MX}
set west_margin 2.016
set east_margin 2.016
set channel_keepout_x 1.0
set channel_keepout_y 0.54
set edge_row_margin 0.27
set notch_clearance 0.108
# The spine band carries the write and measurement buses along the row, so its fences are sized at 30%
# (at 63% the band was 9 rows tall and global routing overflowed at the notch corner). The column is sized
# at 55%, which leaves room for the tree and hold buffers that the flow adds after placement.
set spine_density 0.30
set column_density 0.55
set row_min_width 14.0
set row_min_height 0.27

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.084
set pin_step_tracks 2
set meas_step_tracks 4
set meas_corner_clearance 1.0
set west_pins {
  s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_wready
  s_axil_bresp* s_axil_bvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready cfg_clk_out cfg_rst_n
  s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast load_rst_n
  test_mode scan_en scan_in* core_rst_n
}
set west_clock_pins {load_clk core_clk scan_clk}
set notch_west_pins {meas_valid meas_result[31] meas_result[30] meas_result[29] meas_result[28]
  meas_result[27] meas_result[26] meas_result[25] meas_result[24] meas_result[23] meas_result[22]
  meas_result[21] meas_result[20] meas_result[19] meas_result[18] meas_result[17] meas_result[16]}
set notch_south_pins {meas_result[15] meas_result[14] meas_result[13] meas_result[12] meas_result[11]
  meas_result[10] meas_result[9] meas_result[8] meas_result[7] meas_result[6] meas_result[5]
  meas_result[4] meas_result[3] meas_result[2] meas_result[1] meas_result[0]}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 4.856 10.8 2.0}
set m8_strap {1.6 3.4 10.0 2.0}
set m9_strap_width 1.6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_size 16.0
set bump_strap_offsets {-6.25 6.25}
set bump_point_offsets {-6.0 0.0 6.0}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 16
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_L
set scan_domain_order {load_clk cfg_clk core_clk}

# placement
set place_density 0.65
set port_buffer BUFx4_ASAP7_75t_R
set dac_port_buffer BUFx6f_ASAP7_75t_SL
set dac_repeater BUFx12f_ASAP7_75t_SL
set dac_band_repeater BUFx16f_ASAP7_75t_SL
set spine_fence_width 32.0
set spine_patterns {{g_channel\[%d\].u_spine.*} {u_cond_unit.g_select\[%d\].*}}
set spine_cone_pins {cond_bit cond_valid}
set sequential_masters {^(DFF|SDF|DLL|DHL|ICG)}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}

# clock tree: the core_clk mux beside its pin, a trunk of SLVT buffers along the spine band to the middle of
# the channel row, one branch buffer over each half of the row, and the builder for the trees below them
set core_clock_mux u_clock_reset.u_core_mux.u_mux
set cfg_clock_mux u_clock_reset.u_cfg_mux.u_mux
set load_clock_mux u_clock_reset.u_load_mux.u_mux
set divider_clock_mux u_clock_reset.u_divider_mux.u_mux
set divider_register {u_clock_reset.u_divider.divided$_DFF_P_}
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 135.0
set trunk_offset 1.5
set trunk_wire_width {M4:M5 0.12 M6:M7 0.16}
set trunk_wire_spacing {M4:M5 0.048 M6:M7 0.064}
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
# Root of load_clk's tree and of each of its gated branches. With BUFx24, the roots of the FIFO entries'
# branches stood side by side in the west column, 30 um from the nearest VSS bump, and held the top's own
# VSS drop at 2.06% against its 2% share; a BUFx12f drives a branch of one entry (runs/ir_drop.rst).
set load_root_buffer BUFx12f_ASAP7_75t_SL
set cts_wire_layer M6
set cts_buffer_distance 120
set cts_channel_budget 220.0
set cts_inside_budget 160.0
set cts_total_budget 380.0

# floorplan check
set util_target 63.0
set util_tolerance 5.0
set macro_orient {{g_channel*} {R0 MX}}
set pin_sides {
  {dac_*} S
  {meas_*} notch
  {scan_out*} E
  {*} W
}
set buffered_outputs {dac_* scan_out*}
set port_buffer_reach 2.0
set scan_balance_pct 10.0
set route_layer_min M1
set route_layer_max M7

# clock tree and routing
set cts_max_skew 20
# buffers in series at the head of the top's own clock subtree (9_cts); 0 keeps the builder's tree
set top_tree_stages 0
set scan_leg_tap_buffer BUFx12f_ASAP7_75t_SL
set scan_leg_buffer BUFx2_ASAP7_75t_SL
set scan_leg_limit 40
set scan_leg_window 20.0
set cts_setup_margin 20
set hold_margin 0
set route_adjustment 0.25
set grt_setup_margin 20
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells {TAPCELL* FILLER* DECAP*}
