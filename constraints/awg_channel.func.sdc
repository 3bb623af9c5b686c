set period 689.6

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# scan_en is held low in functional mode, and the channel does not read test_mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports dac_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset from the last stage of the top's reset pipeline, which stands beside the channel's north edge
set_input_delay {*}$outside -max 120 [get_ports rst_n]

# control, condition and table write from the spine band, north edge
set_input_delay {*}$outside -max 350 [get_ports {ctl_* wr_valid wr_mem wr_addr* wr_data*}]
set_input_delay {*}$outside -max 450 [get_ports {cond_bit cond_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_* wr_valid wr_mem wr_addr* wr_data* cond_bit cond_valid}]

# status and write credit to the spine band
set_output_delay {*}$outside -max 350 [get_ports {sts_* wr_credit wr_idle}]
set_output_delay {*}$outside -min 0 [get_ports {sts_* wr_credit wr_idle}]

# DAC bus to the die edge below the channel
set_output_delay {*}$outside -max 350 [get_ports dac_*]
set_output_delay {*}$outside -min 0 [get_ports dac_*]

# scan segment ends
set_input_delay {*}$outside -max 350 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# a scan output leaves a lockup latch that opens on the falling edge, and in this mode the scan input that
# it feeds is held off by scan_en, so its setup is not checked. Its hold stays checked.
set_false_path -setup -to [get_ports scan_out*]
