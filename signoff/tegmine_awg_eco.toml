include = "signoff/tegmine_awg.limits.toml"
name = "tegmine_awg-eco"
design = "designs/tegmine_awg_eco.json"

[files]
synth = "build/tegmine_awg/1_synth.v"
def = "build/eco/tegmine_awg/final.def"
gds = "build/eco/tegmine_awg/final.gds"

[[macro]]
name = "awg_channel"
lef = "build/eco/awg_channel/views/awg_channel.lef"
gds = "build/eco/awg_channel/final.gds"
lib = { slow = "build/eco/awg_channel/views/awg_channel_ss.lib", typical = "build/eco/awg_channel/views/awg_channel_tt.lib", fast = "build/eco/awg_channel/views/awg_channel_ff.lib" }
report = "build/signoff/awg_channel-eco/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tegmine_awg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tegmine_awg.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "g_channel[0].u_channel/scan_in[*]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the load_clk slice to the cfg_clk slice and on to core_clk"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[7]",
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
  "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
  "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored; these data bits and byte lane 3 fall only on read-only or reserved bits of every register (register map of the interface specification)"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.fifo_core_active", "u_clock_reset.fifo_load_active", "u_fifo.read_pointer_gray", "u_fifo.write_pointer_gray"]
reason = "the FIFO's Gray-coded pointers, and the two halves of the FIFO reset handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_data"]
to = ["u_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.metastable"]
reason = "asynchronous port reset, asserted and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_core_reset.metastable", "u_clock_reset.u_cfg_reset.metastable"]
reason = "asynchronous port reset, through a two-flop synchronizer in each domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["load_rst_n"]
to = ["u_clock_reset.u_load_core_reset.metastable", "u_clock_reset.u_load_port_reset.metastable"]
reason = "asynchronous port reset, through a two-flop synchronizer in each domain that it reaches"

# Budgets that the specification leaves to the implementation: the scan inputs in functional mode, where
# they carry nothing, and every port in shift mode, which the tester drives and strobes at 100 MHz.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# release 1.5's routed layout, written again as a database that sign-off reads, is the start of the ECO
[frozen]
start = "build/eco/start/tegmine_awg.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers", "netlist"]

# the top is timed again with the changed channel's views and left as it is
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
max = 0
