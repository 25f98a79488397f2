# abt_tile_1200: the tile of the 1.2 GHz speed grade, signed off alone before
# its top
include = "signoff/abt_tile_1200.limits.toml"
design = "build/abt_tile_1200/design.json"

[files]
synth = "build/abt_tile_1200/synth.v"
def = "build/abt_tile_1200/finish.def"
gds = "build/abt_tile_1200/abt_tile.gds"

[[mode]]
name = "func"
sdc = ["sdc/abt_tile.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["sdc/abt_tile.sdc"]
vars = { CLK_PERIOD = "833" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# The tile's own port budgets: 65% of the 833 ps period outside the tile on
# each side, so the top has most of a cycle for its wires to the farthest
# tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.541]
output_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
