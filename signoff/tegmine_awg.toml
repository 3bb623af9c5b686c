include = "signoff/tegmine_awg.limits.toml"
design = "design.json"

[files]
synth = "build/tegmine_awg/1_synth.v"
def = "build/tegmine_awg/final.def"
gds = "build/tegmine_awg/final.gds"

[[macro]]
name = "awg_channel"
lef = "build/awg_channel/views/awg_channel.lef"
gds = "build/awg_channel/final.gds"
lib = { slow = "build/awg_channel/views/awg_channel_ss.lib", typical = "build/awg_channel/views/awg_channel_tt.lib", fast = "build/awg_channel/views/awg_channel_ff.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"
