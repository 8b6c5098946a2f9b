# ofe_top: the top level over four ofe_tile partitions
# The bumps' feed points come from the top's grid (make bumps).
include = ["signoff/ofe_top.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "designs/ofe_top.json"

[files]
synth = "build/ofe_top/synth.v"
odb = "build/ofe_top/final.odb"
gds = "build/ofe_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ofe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ofe_top.shift.sdc"]

# core reset in functional operation, budgeted as the AXI4 pins beside it
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.385]

# Scan pins are idle in functional operation, where scan_en is held low, so they take a
# token 100 ps of outside budget there; shift mode gives them the tester's.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# scan shift: every other port at 30% of the 10 ns shift period, as the scan pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ofe_tile"
lef = "build/ofe_tile/ofe_tile.lef"
gds = "build/ofe_tile/final.gds"
lib = { slow = "build/ofe_tile/ofe_tile_SS.lib", fast = "build/ofe_tile/ofe_tile_FF.lib", typical = "build/ofe_tile/ofe_tile_TT.lib" }

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "fabric reset, used directly in the hclk domain and synchronized into clk"

# scan chains are stitched after placement; functional mode holds the test controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# the bumps' feed points, generated from the top's grid
[[rebuilt]]
committed = "signoff/ofe_top.bumps.toml"
built = "build/ofe_top/bumps.toml"
