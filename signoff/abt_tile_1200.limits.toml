# abt_tile_1200: the hardened tile of the 1.2 GHz speed grade, sixteen
# placements under abt_top_1200, in the same outline as abt_tile
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz, rounded down
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"        # abt_tile's outline: 39.906 x 104.490 um
max = 4170
