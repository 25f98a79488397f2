# abt_tile_spares: release 1.2's tile built again with an island of spare
# cells in each quadrant, signed off alone before its top
include = "signoff/abt_tile.limits.toml"
design = "designs/abt_tile.json"

[files]
synth = "build/abt_tile_spares/synth.v"
def = "build/abt_tile_spares/finish.def"
gds = "build/abt_tile_spares/abt_tile.gds"

[[mode]]
name = "func"
sdc = ["sdc/abt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/abt_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# The tile's own port budgets: 65% of the period outside the tile on each
# side, so the top has most of a cycle for its wires to the farthest tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
