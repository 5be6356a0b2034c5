include = "signoff/bgo_top.limits.toml"
design = "design.json"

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
lef = "build/bgo_tile/views/bgo_tile.lef"
gds = "build/bgo_tile/final.gds"
lib = { slow = "build/bgo_tile/views/bgo_tile_ss.lib", typical = "build/bgo_tile/views/bgo_tile_tt.lib", fast = "build/bgo_tile/views/bgo_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asserted asynchronously and passes bgo_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the fabric reset reaches the compute domain through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout scripts; the RTL declares the ports with outputs tied low"
