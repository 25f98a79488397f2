# abt_top_metal_eco of release 1.5: the STATUS write-one-to-clear and the
# metal revision, made in metal on abt_top_spares' routed top, around
# abt_tile_spares
include = ["signoff/abt_top.limits.toml", "signoff/abt_top.bumps.toml"]
design = "build/abt_top_metal_eco/design.json"
patience = 4

[files]
synth = "build/abt_top_metal_eco/synth.v"
def = "build/abt_top_metal_eco/top_finish.def"
gds = "build/abt_top_metal_eco/top_final.gds"

# The fix rewires spare cells that the base already holds, in metal and via
# layers below the grid.
[frozen]
start = "build/abt_top_spares/top_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the fix is made in metal and via layers on abt_top_spares' routed top, so its cells and fill, ports, pins and outline stay as released, and the grid on M8 and M9, with its vias from M7, is not touched"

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
to = ["u_ring_node.snapshot", "u_score_in.credit_overflow"]
reason = "the ring holds the select while its request is high, and the core loads the snapshot, or clears the credit overflow bit on select 3, only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.response_flit"]
reason = "the core holds the snapshot while its acknowledge is high, and the ring captures it only on the synchronized acknowledge"

# The fix's own targets: no cell of the base is added, removed, moved or
# resized, and release 1.2's figures still hold.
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
figure = "setup_slack_ns"     # release 1.2's target at the top
min = 0.015

[[goal]]
figure = "power_mw"           # release 1.2's block power at the workload
max = 252.9

[[goal]]
figure = "ir_drop_pct"        # release 1.2's target per rail at the top
max = 1.8
