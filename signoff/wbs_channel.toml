include = "signoff/wbs_channel.limits.toml"
design = "designs/wbs_channel.json"

[files]
synth = "build/wbs_channel/synth/wbs_channel.v"
def = "build/wbs_channel/final.def"
gds = "build/wbs_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbs_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; functional mode holds scan_en low"

# partition port budgets, from the split of each boundary path in the Specification, section Floorplan
# shift mode: every data port keeps 500 ps against the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
[[timing.port]]
name = "buf_rdata*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "buf_w*"
modes = ["func"]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "buf_r*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
