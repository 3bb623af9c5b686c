set scan_period 10000.0

# scan_clk
# test_mode sets every clock mux to scan_clk and bypasses the divider, so scan_clk clocks every register.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift mode: only test_mode is held, so scan_en stays a timed input and the clock gates' test enables are timed.
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# The tester holds the functional clocks low.
set_case_analysis 0 [get_ports {core_clk load_clk}]


# scan enable and chains
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# The functional ports are held by the tester during shift, and are timed against scan_clk so that no
# register input or output is left unconstrained.
set functional_inputs [get_ports {meas_* s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set functional_outputs [get_ports {dac_* s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axis_tready cfg_clk_out}]
set_input_delay {*}$scan_outside -max 2000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# Each port reset reaches only the first stages of its two-flop synchronizers, which take it
# asynchronously in this mode too. The input delay only names a clock for the port, the bound to the
# first stages replaces its setup check, and these paths have no hold check.
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n cfg_rst_n load_rst_n}]
set reset_first_stages [get_pins -of_objects [get_cells {u_clock_reset.u_core_reset.metastable*
  u_clock_reset.u_cfg_reset.metastable* u_clock_reset.u_cfg_core_reset.metastable*
  u_clock_reset.u_load_port_reset.metastable* u_clock_reset.u_load_core_reset.metastable*}] \
  -filter "direction == input && name == D"]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n load_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n load_rst_n}] -to $reset_first_stages
