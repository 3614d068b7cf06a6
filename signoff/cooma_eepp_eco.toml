include = "signoff/cooma_eepp.limits.toml"
design = "build/eco/design.json"

[vars]
results = "build/flow/results/asap7/cooma_eepp/eco"
cases = "build/eco/src/tests/cases"

[files]
synth = "build/eco/netlist/cooma_eepp.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# The base's routed layout is the start of the metal-only ECO
[frozen]
start = "build/flow/results/asap7/cooma_eepp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "The ECO rewires spare gates and their tie cells in the metal layers alone, so every cell, fill and tap included, stays as it is in the base"

# Bounds from the gate-level change of eco/change.txt, written before the first ECO run
# No cell may be added, removed, moved or resized. The change has 16 gates, so the ECO's own nets are at most
# their 16 outputs, the 9 nets that they read, the 8 old data nets of the changed registers and two tie nets
# for each gate's cluster (32), or 65. The router may move one neighbouring net for each, which gives 130.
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
figure = "nets_rerouted"
max = 130

# Activity from the sustained workload, fed at the block's M9 supply pins
[power]
workload = "+test=workload +cases=$cases"

# Bench with the clock-gate and candidate-bank watches bound in
[[extra_bench]]
top = "cooma_eepp_power_tb"
files = ["build/eco/src/tb/bench_activity.sv", "build/eco/src/tb/ring_player.sv", "build/eco/src/tb/cooma_eepp_tb.sv", "build/eco/src/tb/cooma_eepp_power_tb.sv"]
plusargs = ["+test=back_to_back +cases=$cases", "+test=reset_clk +cases=$cases"]

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops and stitches the chains, so the synthesized netlist has no scan. scan_en and scan_mode are low in functional mode."

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_ring.sht_req", "u_ring.stat_ack", "u_config.cfg_ack", "u_config.reload_req", "u_config.sht_ack", "u_config.stat_req"]
reason = "Four-phase requests and acknowledges, each taken through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_shadow"]
to = ["u_config.staging"]
reason = "The ring holds the shadow registers from its request until the acknowledge, and the clk side loads them only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.sht_addr", "u_ring.sht_data"]
to = ["u_config.sht_wr_addr", "u_config.sht_wr_data"]
reason = "The ring holds the table word from its request until the acknowledge, and the clk side loads it only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.stat_data"]
to = ["u_ring.reports", "u_ring.last_tested"]
reason = "The clk side holds the status snapshot from its request until the acknowledge, and the ring loads it only on the rising edge of the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.first_stage", "u_main_reset.second_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Assertion reaches the synchronously reset registers and the handshake outputs through the asynchronous clear of the reset_sync flops, so they are reset from the next edge and the outputs fall at once. Release comes only from the synchronizer's second stage."
