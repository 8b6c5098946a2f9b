# ofe_tile_eco: the automotive-grade ECO revision of the routed solver tile
include = "signoff/ofe_tile_eco.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/synth.v"
odb = "build/ofe_tile_eco/final.odb"
gds = "build/ofe_tile_eco/final.gds"

# The function, the macros' places, the clock tree and the power grid stay as in the base
# revision's routed tile; the ECO adds buffers and resizes cells, and legalizes only those.
# M7 holds the supply straps and pins alone.
[frozen]
start = "build/ofe_tile/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
layers = ["M7"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ofe_tile.func.sdc", "flow/sdc/ofe_tile.eco.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ofe_tile.shift.sdc", "flow/sdc/ofe_tile.eco.sdc"]

# boundary budget: 55% of the period lies outside the tile
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the tile at its own ports, beside the top-level testbench that tests it in place
[[extra_bench]]
top = "ofe_tile_tb"
files = ["tests/tile/ofe_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=blocks", "+test=ignored", "+test=reset"]

# the top's reference buffers, for the top-level testbench that tests the tile in place
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan shift: every port at 55% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan chains are stitched after placement; functional mode holds the test controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"
