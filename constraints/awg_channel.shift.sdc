# in scan shift the top drives the channel's core_clk pin with scan_clk.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan enable and scan segments
set_input_delay {*}$outside -max 350 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional inputs and outputs, which the top's registers drive and capture on scan_clk too
set_input_delay {*}$outside -max 120 [get_ports rst_n]
set_input_delay {*}$outside -max 350 [get_ports {ctl_* wr_valid wr_mem wr_addr* wr_data* cond_bit cond_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_* wr_valid wr_mem wr_addr* wr_data* cond_bit cond_valid}]
set_output_delay {*}$outside -max 350 [get_ports {sts_* wr_credit wr_idle dac_*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_* wr_credit wr_idle dac_*}]
