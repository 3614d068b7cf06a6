# Cooma-EEPP sign-off limits

kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.5

# Macro power at full rate, static drop judged at the slow corner
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.0, fakeram7_128x64 = 1.2 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Flip list due within 11,000 cycles of the failure report
[[goal]]
figure = "bench_max_flip_latency_cycles"
max = 11000

# Outline fixed at RTL freeze
# The bounding box at which the frozen netlist's cells, at the size of their
# scan twins (14,113 um2), fill 62% of the rows that the L leaves beside the
# 46 macros and their halos (49,012 um2), with the notch a quarter of the box
[[goal]]
figure = "die_area_um2"
max = 96000

# Power budget at the sustained workload at 1.41 GHz, slow corner: the level
# above gives each of the two copies at most 160 mW, the macros' full-rate
# power above included
[[goal]]
figure = "power_mw"
max = 160
