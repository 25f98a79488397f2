# abt_top_spares: release 1.2's top built again through the whole flow with
# islands of spare cells, around abt_tile_spares, in release 1.2's outline
# and pins
include = ["signoff/abt_top.limits.toml", "signoff/abt_top.bumps.toml"]
design = "build/abt_top_eco/design.json"
patience = 4

[files]
synth = "build/abt_top_spares/synth.v"
def = "build/abt_top_spares/top_finish.def"
gds = "build/abt_top_spares/top_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/abt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/abt_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "abt_tile"
lef = "build/abt_tile_spares/views/abt_tile.lef"
gds = "build/abt_tile_spares/abt_tile.gds"
lib = { slow = "build/abt_tile_spares/views/abt_tile_ss.lib", typical = "build/abt_tile_spares/views/abt_tile_tt.lib", fast = "build/abt_tile_spares/views/abt_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Scan and test ports in shift mode: 30% of the 10 ns shift period each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains carry nothing in the functional mode, where scan_en is held
# low; their ports keep a nominal 100 ps outside so that they stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test_mode are driven like every other input.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port, synchronized by the two flops of u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset port, synchronized by the two flops of u_ring_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_hold", "u_ring_node.control_keep_all", "u_ring_node.counter_req", "u_ring_node.counter_ack"]
reason = "the hold and keep-all bits and the request and acknowledge of the counter read are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.counter_select"]
to = ["u_ring_node.snapshot"]
reason = "the ring holds the select while its request is high, and the core loads the snapshot only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.response_flit"]
reason = "the core holds the snapshot while its acknowledge is high, and the ring captures it only on the synchronized acknowledge"

# Release 1.2's targets at the top
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 252.9

[[goal]]
figure = "ir_drop_pct"
max = 1.8
