kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.3792
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["func"]
period_ns = 1.3792
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "load_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.275]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.310]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# outline at the starting utilization of 63%
[[goal]]
figure = "die_area_um2"
max = 69400
