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

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan structures added in the layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch where each chain passes from the ch_clk tree to the cache_clk tree"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no clock mux or reset synchronizer of its own; scan_mode is used at the top"

# crossings between cache_clk and ch_clk, Specification section Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_fifo.sent_gray", "u_crossing.u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_fifo_reset.creq", "u_crossing.u_fifo_reset.hack", "u_crossing.u_fifo_reset.ch_in_reset"]
reason = "levels of the FIFO reset handshake and the channel side's reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_status.idle_port"]
reason = "bank idle, one level per bank from the controller's port register"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_status.report_toggle", "u_crossing.u_status.request_taken"]
reason = "request and acknowledge toggles of the latency report handshake"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_fifo.g_word[*].stored", "u_crossing.u_fifo.g_line[*].stored_addr", "u_crossing.u_fifo.g_line[*].stored_class"]
to = ["u_crossing.u_link.held_beat0", "u_crossing.u_link.held_beat1", "u_crossing.u_link.held_addr", "u_crossing.u_link.held_class"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.u_status.report_hold"]
to = ["u_crossing.u_status.latency"]
reason = "latency report held in ch_clk and taken after its synchronized request toggle"
