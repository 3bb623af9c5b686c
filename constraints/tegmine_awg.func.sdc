set core_period 689.6
set load_period 1000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The divider's own register output is the source of the divided clock, because the gates after it have no
# fixed names in the netlist. core_clk and cfg_clk stay one synchronous pair, timed both ways.
set divider [get_pins -of_objects [get_cells {u_clock_reset.u_divider.divided*}] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $divider
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# cfg_clk_out
# Forwarded cfg_clk, the AXI4-Lite master's clock, so the AXI4-Lite budgets count from this pin. The pin
# carries the divider register's QN inverted (the ASAP7 flops have QN only), as do the cfg_clk registers,
# so the forwarded clock is declared inverted to keep both on the same edge.
create_generated_clock -name cfg_clk_out -source $divider -master_clock cfg_clk -divide_by 1 -invert [get_ports cfg_clk_out]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

# load_clk
create_clock -name load_clk -period $load_period [get_ports load_clk]
set_clock_uncertainty -setup 30 [get_clocks load_clk]
set_clock_uncertainty -hold 8 [get_clocks load_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Functional mode: the clock muxes pass the functional clocks and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low, which also takes it out of the clock muxes' consensus terms.
set_case_analysis 0 [get_ports scan_clk]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set load_outside [at_mean_arrival load_clk]

# measurement bus from the readout discriminator
set_input_delay {*}$core_outside -max 275 [get_ports meas_*]
set_input_delay {*}$core_outside -min 0 [get_ports meas_*]

# DAC sample buses
set_output_delay {*}$core_outside -max 310 [get_ports dac_*]
set_output_delay {*}$core_outside -min 0 [get_ports dac_*]

# AXI4-Lite, counted from cfg_clk_out at its pin
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready
  s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata*
  s_axil_rresp* s_axil_rvalid}]
set_input_delay -clock cfg_clk_out -max 690 $axil_inputs
set_input_delay -clock cfg_clk_out -min 0 $axil_inputs
set_output_delay -clock cfg_clk_out -max 690 $axil_outputs
set_output_delay -clock cfg_clk_out -min 0 $axil_outputs

# The forwarded clock itself is also timed as data against cfg_clk, which only bounds its insertion.
set_output_delay -clock cfg_clk -max 0 [get_ports cfg_clk_out]
set_output_delay -clock cfg_clk -min 0 [get_ports cfg_clk_out]

# AXI4-Stream
set axis_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$load_outside -max 500 $axis_inputs
set_input_delay {*}$load_outside -min 0 $axis_inputs
set_output_delay {*}$load_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$load_outside -min 0 [get_ports s_axis_tready]

# load_clk and core_clk crossings
# load_clk is asynchronous to core_clk, and they meet only at synchronizer first stages and at the FIFO's
# read register. Each such path is bounded to one core_clk period of data delay, so a Gray pointer changes
# one bit per capture and a FIFO entry settles before its pointer shows it. These paths have no hold check.
set load_to_core [get_pins -of_objects [get_cells {u_fifo.u_write_pointer_sync.metastable*
  u_clock_reset.u_load_active_sync.metastable* u_fifo.read_data*}] -filter "direction == input && name == D"]
set core_to_load [get_pins -of_objects [get_cells {u_fifo.u_read_pointer_sync.metastable*
  u_clock_reset.u_fifo_load_reset.metastable*}] -filter "direction == input && name == D"]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks load_clk] -to $load_to_core
set_false_path -hold -from [get_clocks load_clk] -to $load_to_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_load
set_false_path -hold -from [get_clocks core_clk] -to $core_to_load

# asynchronous resets
# Each port reset is asserted and released through a two-flop synchronizer in each domain that it reaches.
# The input delay only names a clock for the port, the bound to the first stages replaces its setup check,
# and these paths have no hold check.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n cfg_rst_n}]
set_input_delay 0 -clock load_clk [get_ports load_rst_n]
set reset_first_stages [get_pins -of_objects [get_cells {u_clock_reset.u_core_reset.metastable*
  u_clock_reset.u_cfg_reset.metastable* u_clock_reset.u_cfg_core_reset.metastable*
  u_clock_reset.u_load_port_reset.metastable* u_clock_reset.u_load_core_reset.metastable*}] \
  -filter "direction == input && name == D"]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n load_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n load_rst_n}] -to $reset_first_stages

# scan chains, which carry no data in this mode
# Every chain starts in the load_clk slice of the top segment, so its input is timed on load_clk.
set_input_delay {*}$load_outside -max 350 [get_ports scan_in*]
set_input_delay {*}$load_outside -min 0 [get_ports scan_in*]
# A chain ends in the last channel's exit lockup latch, which opens on the falling edge after the channel's
# own insertion delay. In this mode the pin drives no register of the block, and the chip reads it only
# while shifting, so its setup is not checked here. Shift mode times it against its budget.
set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_false_path -setup -to [get_ports scan_out*]

# The lockup latches join the clock domains of the top segment only while shifting. Here they are
# crossings like any other and are bounded the same way. They exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  set_max_delay $core_period -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}

# A channel's scan inputs reach only the scan data pins of its flops, whose muxes scan_en holds on the
# functional input here, so the hops into them (from the top segment, and from the previous channel's exit
# lockup latch, which opens on the falling edge) are not sensitized in this mode and keep only their hold check.
# The proof is the channel's equivalence with its RTL at scan_en = 0 (make equiv, and sign-off's equiv and
# rtl checks), in which no register of the channel reads scan_in.
set_false_path -setup -through [get_pins {g_channel[*].u_channel/scan_in*}]

# The top's own scan data pins are deselected the same way in this mode, but the timer keeps their setup
# checks, because the flops' Liberty does not make them depend on SE. The chains are stitched by clock leaf,
# so some hops within core_clk run across the die, and their setup is checked on scan_clk in shift mode. The
# proof is the same equivalence at scan_en = 0, in which no SI pin is read. Each chain runs from load_clk to
# cfg_clk to core_clk, so a hop from a core_clk register ends at a core_clk register, and hops between
# clocks keep their bounds.
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0} {
  set_false_path -setup -from [get_clocks core_clk] -to $scan_data_pins
}
