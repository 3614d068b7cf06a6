# Cooma-EEPP sign-off settings of both speed grades

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# Bench with the clock-gate and candidate-bank watches bound in
[[extra_bench]]
top = "cooma_eepp_power_tb"
files = ["tb/bench_activity.sv", "tb/ring_player.sv", "tb/cooma_eepp_tb.sv", "tb/cooma_eepp_power_tb.sv"]
plusargs = ["+test=back_to_back", "+test=reset_clk"]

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
