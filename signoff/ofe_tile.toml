# ofe_tile: the solver tile, signed off alone before the top
include = "signoff/ofe_tile.limits.toml"
design = "designs/ofe_tile.json"

[files]
synth = "build/ofe_tile/synth.v"
odb = "build/ofe_tile/final.odb"
gds = "build/ofe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ofe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ofe_tile.shift.sdc"]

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
