# abt_top_1200: the block of the 1.2 GHz speed grade, with the function of
# abt_top's release 1.2, in the same outline and pins as abt_top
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
period_ns = 0.833              # 1.2 GHz, rounded down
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

# The port budgets keep their shares of the core period: 40% for scores,
# 45% for gradients, 35% for mask writes and 50% for row statistics,
# rounded up. The ring keeps its 2.5 ns.
[[timing.port]]
name = "score_*"
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mask_wr_*"
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_wr_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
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
figure = "bench_tile_cycles"   # one 128 x 1,024 score tile at 32 lanes
max = 4096

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "elements_per_cycle"
value = "131072 / bench_tile_cycles"

[[goal]]
figure = "die_area_um2"        # abt_top's outline: 611.712 x 254.880 um
max = 155914
