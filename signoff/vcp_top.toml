include = "signoff/vcp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vcp_top/synth.v"
odb = "build/vcp_top/final.odb"
gds = "build/vcp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcp_top.shift.sdc"]

[[macro]]
name = "vcp_tile"
lef = "build/vcp_tile/views/vcp_tile.lef"
gds = "build/vcp_tile/final.gds"
lib = { slow = "build/vcp_tile/views/vcp_tile_ss.lib", typical = "build/vcp_tile/views/vcp_tile_tt.lib", fast = "build/vcp_tile/views/vcp_tile_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Core reset port into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by vcp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by vcp_reset_sync in the ring domain"

# Configuration crossing: the request and answer toggles and the four-phase reset handshake in each
# direction, each into a vcp_sync2 (the specification, Configuration ring and loader, and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_toggle", "u_config.answer_toggle", "u_config.core_reset_flag", "u_config.core_reset_ack", "u_config.ring_reset_flag", "u_config.ring_reset_ack"]
reason = "toggle handshake and reset handshake flags between ring_clk and core_clk, each through two flops"

# Held request and answer words, taken only once the toggle that follows them has been synchronized
[[crossing]]
scheme = "qualified"
from = ["u_config.request_write", "u_config.request_address", "u_config.request_data"]
reason = "held by the ring node from before request_toggle changes until the answer returns; the loader takes them when the synchronized toggle differs from request_seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer_error", "u_config.answer_data"]
reason = "held by the loader from before answer_toggle changes until the next request; the ring node takes them when the synchronized toggle equals request_toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Scan pins in functional mode: static, given the stream ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
