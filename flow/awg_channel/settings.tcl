set build_dir $::env(BUILD_DIR)

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
set core_utilization 0.67
set core_rows 430
set site asap7sc7p5t
set macro_keepout 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# scan
set scan_chains 16
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch DLLx1_ASAP7_75t_L

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set place_setup_margin 10

# power grid straps, of which those on M6 are the supply pins that the top joins
set strap_pitch 5.4
# The M5 straps run at two thirds of the M6 pitch. At 5.4 um the rails between them dropped 4 of the 7.9 mV
# under the clock root buffers in the middle of the narrowed channel, above its 7 mV share.
set m5_strap_pitch 3.6
set m5_strap {-width 0.12 -spacing 0.072 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -offset 0.513}
set sram_strap_pitch 4.0
set sram_m5_strap {-width 0.12 -spacing 0.072 -offset 1.0}

# clock tree: SLVT buffers, wires estimated on M5 where the tree is routed
set sram_masters {fakeram_256x64 fakeram7_128x64}
set sram_clock_pin clk

# Leaves of BUFx4 and BUFx8 took 38 to 43 ps to drive about 20 registers. With the two strongest buffers
# and clusters of up to 28 registers, the insertion at SS is about 6 ps shorter, and hold repair after the
# tree needed 778 buffers where it needed 1,312.
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 28
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_max_skew 25
set sram_clock_levels_up 3
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set cts_setup_margin 5
set hold_margin 0

# Extra hold that the channel keeps at its DAC pins. A margin of 35 ps served while the top had no cell on
# the DAC buses; since every DAC net there has a repeater and a port buffer, the top's own DAC hold at FF
# holds without it, and its hold buffers at the channel's pins, one or two a bit, cost the DAC output
# budget at the top 25 to 65 ps at SS (runs/route_wns.rst). The constraints' own hold of 0 stays.
set dac_hold_margin 0
proc flow_constraints {} {
  set_output_delay {*}[at_mean_arrival core_clk] -min -$::dac_hold_margin [get_ports dac_*]
}

# routing: a quarter of each layer's tracks kept back in global routing for the detailed router
set route_adjustment 0.25
set grt_setup_margin 5
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# cells without logic, left out of the netlist
set physical_cells {TAPCELL* FILLER* DECAP*}

# floorplan check
set util_target 67.0
set util_tolerance 5.0
set macro_orient {{u_wave_mem.g_bank?0?.*} {MY} {u_wave_mem.g_bank?1?.*} {MY} {*} {R0}}
set pin_sides {
  {dac_*} S
  {scan_in*} W
  {scan_out*} E
  {*} N
}
set scan_balance_pct 10.0
set route_layer_min M1
set route_layer_max M5
