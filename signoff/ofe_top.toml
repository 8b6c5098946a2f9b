# ofe_top: the top level over four ofe_tile partitions
include = "signoff/ofe_top.limits.toml"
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
