# abt_top12: the 12-tile derivative, release 1.2's function at 24 lanes
# around twelve placements of release 1.2's hardened abt_tile
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own planned 14,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mask_wr_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_wr_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 4.0

[[goal]]
figure = "bench_tile_cycles"   # one 128 x 1,024 score tile at 24 lanes, 43 beats a row
max = 5504

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "elements_per_cycle"
value = "131072 / bench_tile_cycles"

[[goal]]
figure = "die_area_um2"        # two tile rows and a hub two macros high: about 570.2 x 237.6 um
max = 136000
