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

# The tester holds the functional clocks low, which also takes them out of the clock muxes' consensus terms.
set_case_analysis 0 [get_ports {core_clk load_clk}]

# The divider's register is data on scan_clk in this mode, and it meets scan_clk again in the cfg clock mux.
# The mapped gate is OA222 with A1 = !test_mode, B1 = test_mode and the scan input on both A2 and C1, so
# with test_mode at 1 its output is scan AND (scan OR divided), which is scan alone (absorption). The
# divided signal can never reach the mux output here, so the arcs from its pins on the gate that both it
# and scan_clk reach through buffers and inverters are disabled in this mode. This removes a false clock
# gating check on the consensus term and false hold paths from the divider through the cfg tree to
# cfg_clk_out.
proc gate_pins_behind {nets} {
  set pins {}
  while {[llength $nets] > 0} {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend pins $load
      }
    }
    set nets $next
  }
  return $pins
}
set scan_gates [lmap pin [gate_pins_behind [get_nets scan_clk]] {
  get_full_name [get_cells -of_objects $pin]
}]
set divided_pins {}
foreach pin [gate_pins_behind [get_nets -of_objects [get_pins -of_objects [get_cells {u_clock_reset.u_divider.divided*}] \
    -filter "direction == output"]]] {
  if {[get_full_name [get_cells -of_objects $pin]] in $scan_gates} {
    lappend divided_pins $pin
  }
}

# the absorption holds only for that mapping, so any other stops here
if {[llength $divided_pins] == 0} {
  error "the divider reaches no gate that scan_clk reaches"
}
foreach pin $divided_pins {
  set cell [get_cells -of_objects $pin]
  set inputs [lmap name {A2 C1} { get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/$name]] }]
  if {![string match OA222* [get_property $cell ref_name]] || [get_property $pin lib_pin_name] ni {B2 C2}
      || [lindex $inputs 0] ne [lindex $inputs 1]} {
    error "[get_full_name $pin] is not the divided input of an OA222 cfg clock mux"
  }
}
set_disable_timing $divided_pins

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
