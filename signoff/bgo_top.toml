include = ["signoff/bgo_top.limits.toml", "signoff/bgo_top.bumps.toml"]
design = "design.json"

# a top of a quarter of a million cells, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/bgo_top/synth.v"
odb = "build/bgo_top/final.odb"
gds = "build/bgo_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bgo_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bgo_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "bgo_tile"
lef = "build/bgo_tile/bgo_tile.lef"
gds = "build/bgo_tile/final.gds"
lib = { slow = "build/bgo_tile/bgo_tile_slow.lib", typical = "build/bgo_tile/bgo_tile_typical.lib", fast = "build/bgo_tile/bgo_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asserted asynchronously and passes bgo_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.stage1"]
reason = "the fabric reset reaches the compute domain through its own two-flop synchronizer; in the fabric domain it is a synchronous reset with its own input delay"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.h_request", "u_cdc.c_acknowledge"]
reason = "the request and acknowledge toggles of the fabric handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.status_busy", "u_ctrl.failed", "u_ctrl.not_pd", "u_ctrl.x_valid"]
reason = "STATUS, each bit through a two-flop synchronizer of its own. The BUSY that STATUS reports (status_busy) falls two clk cycles after NOT_PD, FAILED and X_VALID last changed, and every path from clk to hclk is bounded at one clk period (1.25 ns) by the SDC, so the other bits reach their first stages at least 1.25 ns before BUSY can, and the hclk edge that first takes BUSY 0 takes the final bits. The assertion status_bits_settled in bgo_ctrl holds the two-cycle order in every bench run. The STATUS read value is 0 while the fabric side's synchronized copy of the compute reset is set, which clears the four bits at once."

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2_n"]
reason = "the compute reset, already synchronized to clk, reaches the fabric domain through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.h_is_window", "u_cdc.h_write", "u_cdc.h_addr", "u_cdc.h_wdata", "u_cdc.h_flags", "u_cdc.h_gram_rows", "u_cdc.h_apply_rows"]
reason = "request data held in the fabric domain from the request toggle until its acknowledge, taken in the compute domain only on the cycle that the synchronized request toggle issues it"

[[crossing]]
scheme = "other"
from = ["u_cdc.c_rdata", "u_cdc.c_ok"]
to = ["u_cdc.h_win_rdata", "u_cdc.h_ok"]
reason = "response data held in the compute domain from before the acknowledge toggle until the next request; the fabric side samples them every cycle of a busy access and keeps the sample of the cycle in which the synchronized acknowledge ends it, two cycles after they settled"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the subordinate tells a transfer (NONSEQ or SEQ) from none (IDLE or BUSY) by htrans[1] alone"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout scripts; the RTL declares the ports with outputs tied low"

# resets, test ports and clock drivers; the functional budgets above name only the data interfaces
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# the shift mode keeps the functional budgets of each interface
[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
