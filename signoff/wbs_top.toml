include = "signoff/wbs_top.limits.toml"
design = "designs/wbs_top.json"
# the constraint audit of the whole top took over its hour in run r09
patience = 2

[files]
synth = "build/wbs_top/synth/wbs_top.v"
def = "build/wbs_top/final.def"
gds = "build/wbs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbs_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# above 32 descriptors the buffer is built of 128x64 macros, which the specification also rates at 1.2 mW
[power]
macro_mw.fakeregfile_128x64 = 1.2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; functional mode holds scan_en low"

# scan structures added in the layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch wherever a chain passes from one clock tree to another, between the top and each partition"

[[macro]]
name = "wbs_channel"
lef = "build/wbs_channel/views/wbs_channel.lef"
gds = "build/wbs_channel/final.gds"
lib = { slow = "build/wbs_channel/views/wbs_channel_SS.lib", typical = "build/wbs_channel/views/wbs_channel_TT.lib", fast = "build/wbs_channel/views/wbs_channel_FF.lib" }

# ports that the specification gives no budget (scan, clocks and resets), and every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
