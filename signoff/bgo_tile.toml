include = "signoff/bgo_tile.limits.toml"
design = "designs/bgo_tile.json"

[files]
synth = "build/bgo_tile/synth.v"
odb = "build/bgo_tile/final.odb"
gds = "build/bgo_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bgo_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/bgo_tile.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The design's bench tests the tile where it stands, through the top, which
# never makes a lane write the other lane's entries, gives a gram or sum op a
# term field, or moves ld_addr with ld_en low. This bench drives the tile's
# own ports (runs/mutants.rst).
[[extra_bench]]
top = "bgo_tile_tb"
files = ["tb/bgo_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=5 +seed=2"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by the layout scripts; the RTL declares the ports with outputs tied low"

# 30% of the period inside the tile, 70% on the spine
[[timing.port]]
name = "*"
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
