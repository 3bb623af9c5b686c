include = "signoff/awg_channel.limits.toml"
name = "awg_channel-eco"
design = "designs/awg_channel_eco.json"

[files]
synth = "build/eco/awg_channel/1_synth.v"
def = "build/eco/awg_channel/final.def"
gds = "build/eco/awg_channel/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/awg_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awg_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# port budgets of the partition, split from the top's (see the plan, section on sizes and margins)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.12]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "cond_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.35]
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment leaves the channel through a lockup latch, so the next segment may be clocked later"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the channel has no clock mux of its own; test_mode is a port for the common scan interface and the top reads it"

# release 1.5's routed layout, written again as a database that sign-off reads, is the start of the ECO
[frozen]
start = "build/eco/start/awg_channel.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# a metal-only change of the two sign bits: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
