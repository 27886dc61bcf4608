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
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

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

# APB inputs that the register file does not use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte offset within the word, ignored because every register is a whole aligned word"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file treats every access alike and ignores the protection type"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "upper two byte lanes, since no writable register has a bit above 15"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the registered pready and write_access track the phase. A transfer is decided in its setup cycle while pready is 0, and a write takes effect at the next edge, which APB4 makes its access edge. An APB reset between the two phases clears write_access, so the abandoned write has no effect"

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

# crossings between apb_clk and cache_clk, Specification section Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.config_toggle", "u_control.u_rate_ctrl.config_ack"]
to = ["u_control.u_rate_ctrl.u_config_request_sync.stage1", "u_control.u_regfile.u_config_ack_sync.stage1"]
reason = "request and acknowledge toggles of the configuration push"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.snapshot_toggle", "u_control.u_rate_ctrl.snapshot_ack"]
to = ["u_control.u_rate_ctrl.u_snapshot_request_sync.stage1", "u_control.u_regfile.u_snapshot_ack_sync.stage1"]
reason = "request and acknowledge toggles of the counter snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_rate_ctrl.config_stale"]
to = ["u_control.u_regfile.u_config_stale_sync.stage1"]
reason = "stale flag, set by a cache reset and cleared by the next push, which it asks for"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.cache_rst_n_top"]
to = ["u_control.u_regfile.u_cache_reset_sync.stage1"]
reason = "the top's cache reset, a level that fails snapshot reads while the cache side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.target", "u_control.u_regfile.gain", "u_control.u_regfile.floor", "u_control.u_regfile.ceil"]
to = ["u_control.u_rate_ctrl.work_target", "u_control.u_rate_ctrl.work_gain", "u_control.u_rate_ctrl.work_floor", "u_control.u_rate_ctrl.work_ceil"]
reason = "configuration words, written at the access edge of a write together with its push toggle and held until the acknowledge returns, loaded when the synchronized toggle changes. The cache side loads within three cache_clk cycles of a toggle, before the next apb_clk edge, so an APB reset sets them only after any push in flight has been loaded, and its values cross with the push owed after it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.snapshot_channel", "u_control.u_regfile.snapshot_register"]
to = ["u_control.u_rate_ctrl.snapshot_value"]
reason = "snapshot select, held from its request toggle until the acknowledge returns, used when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_rate_ctrl.snapshot_value", "u_control.u_rate_ctrl.snapshot_error"]
to = ["u_control.u_regfile.apb_prdata", "u_control.u_regfile.apb_pslverr"]
reason = "counter snapshot, held until the next request and read once the synchronized acknowledge matches its request"

# raw resets, Specification section Resets
[[crossing]]
scheme = "reset"
from = ["cache_rst_n", "ch_rst_n*", "apb_rst_n"]
to = ["u_clocking.u_*_rst_sync*.u_sync.stage1"]
reason = "each raw reset into the two-stage synchronizer that times its release"

[[crossing]]
scheme = "other"
from = ["cache_rst_n"]
to = ["u_clocking.cache_rst_n_centre"]
reason = "assertion through the release gate into the first stage of the cache reset pipeline, resampled by the stage beside each user. Release waits for the synchronizer"

[[crossing]]
scheme = "other"
from = ["ch_rst_n*"]
to = ["u_channel*.ch_rst_n"]
reason = "assertion through the release gate straight to the partition's synchronous reset pin. Release waits for the synchronizer"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_control.u_regfile.*"]
reason = "assertion through the release gate into the register file's synchronous resets, and the 4-cycle minimum reset settles a register that misses the first edge. The push and snapshot toggles keep their value in an APB reset and are reset only while the register file also sees the cache reset, so a toggle that misses an edge starts no request of its own while the cache side runs. Release waits for the synchronizer"

# scan paths in functional mode
[[crossing]]
scheme = "other"
from = ["u_control.u_regfile.*"]
to = ["scan_out"]
modes = ["func"]
reason = "chains that end on the register file's apb_clk flip-flops, and scan_out is read only in shift. The chains are ordered by placement, so the flop that ends each follows the layout"
