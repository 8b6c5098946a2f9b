# ofe_top_eco: the automotive-grade ECO revision of the routed top, over four copies of the
# tile's ECO revision
# The bumps' feed points come from the top's grid (make bumps).
include = ["signoff/ofe_top_eco.limits.toml", "signoff/ofe_top.bumps.toml"]
design = "designs/ofe_top.json"

[files]
synth = "build/ofe_top/synth.v"
odb = "build/ofe_top_eco/final.odb"
gds = "build/ofe_top_eco/final.gds"

# The function, the tiles' and macros' places, the clock tree and the power grid stay as in
# the base revision's routed top; the ECO adds buffers and resizes cells, and legalizes only
# those. M8 and M9 hold the supply straps and pins alone.
[frozen]
start = "build/ofe_top/final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "outline"]
layers = ["M8", "M9"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ofe_top.func.sdc", "flow/sdc/ofe_top.eco.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ofe_top.shift.sdc", "flow/sdc/ofe_top.eco.sdc"]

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
lef = "build/ofe_tile_eco/ofe_tile.lef"
report = "build/signoff/ofe_tile_eco/report.json"
gds = "build/ofe_tile_eco/final.gds"
lib = { slow = "build/ofe_tile_eco/ofe_tile_SS.lib", fast = "build/ofe_tile_eco/ofe_tile_FF.lib", typical = "build/ofe_tile_eco/ofe_tile_TT.lib" }

# fixed AXI4 fields
[[allow]]
what = "constant_output"
names = ["m_axi_*addr[0]", "m_axi_*addr[1]", "m_axi_*addr[2]", "m_axi_*addr[3]"]
reason = "every burst is INCR with 16-byte beats from a 16-byte aligned address, so AxADDR[3:0] is always 0"

[[allow]]
what = "constant_output"
names = ["m_axi_*len[4]", "m_axi_*len[5]", "m_axi_*len[6]", "m_axi_*len[7]"]
reason = "bursts are 1 to 16 beats long, so the top four bits of AxLEN are always 0"

[[allow]]
what = "constant_output"
names = ["m_axi_a*id", "m_axi_a*size", "m_axi_a*burst", "m_axi_a*lock", "m_axi_a*cache", "m_axi_a*prot"]
reason = "fixed by the interface: ID 0 on both channels so that responses return in order, AxSIZE 4, INCR bursts, AxLOCK 0, AxCACHE 4'b0011 and AxPROT 3'b000"

# ignored inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[1*]",
         "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
         "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the sixteen word registers decode from HADDR[7:2] alone; the bits above lie outside the register map, which the fabric's decoder selects with HSEL, and only word transfers are accepted"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the slave has no wait states and decodes every beat on its own, so NONSEQ and SEQ are alike, the burst type does not matter and HPROT is not checked"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "every request is issued with ID 0, so responses return in order and their IDs carry nothing"

# clk and hclk crossings
# hresetn is not listed: it is released on an hclk edge and timed as an hclk input, so it is
# the plain synchronous reset of the hclk registers. It enters clk from fabric_reset_n.
[[crossing]]
scheme = "synchroniser"
from = ["start_req", "start_ack", "done_req", "done_ack"]
reason = "requests and acknowledges of the four-phase start and done handshakes, each a register into its own two-stage ofe_sync"

# The busy flop of ofe_regs_core takes the name of the top's net that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["core_busy"]
to = ["u_regs.u_busy_sync.stage1"]
reason = "core busy level into its two-stage ofe_sync, read as STATUS.BUSY"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin may assert at any time, and enters clk only through the two stages of u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_retimed", "fabric_reset_n"]
reason = "each reset level enters the other domain from a register of its own domain (the core reset pipeline's second stage, the fabric's hresetn_q) through a two-stage ofe_sync"

[[crossing]]
scheme = "qualified"
from = ["handover_*"]
to = ["cfg_*"]
reason = "the handover registers are loaded only while both sides of the start handshake are idle, and the core captures them on launch, which follows the synchronized start request and fabric reset"

[[crossing]]
scheme = "qualified"
from = ["stall_count", "clamp_count", "axi_error"]
to = ["u_regs.stall_reg", "u_regs.clamp_reg", "u_regs.status_error", "u_regs.irq_status", "irq"]
reason = "the pass counters and error flag hold from the end of the pass until the next start, through a core reset as well, and the fabric samples them on the done event, which follows the synchronized done request"

# scan chains are stitched after placement; functional mode holds the test controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# The row cache's queue holds each pixel's four word addresses, and words 1 and 3 repeat the
# row and column bits of words 0 and 2, so synthesis keeps one flop for each repeated field.
# The rtl check partners those flops in the synthesized netlist, but after scan insertion no
# longer partners bit 26 (word 3's lowest row bit, kept in bit 18's flop) of entries 2 to 7,
# and then fails on the examined addresses that it feeds (run 37, and trial run 39's scan
# database, where it passes with this entry). The equiv check proves the layout against the
# synthesized netlist in full.
[[retimed]]
registers = ["u_warp.u_cache.queue_addr"]
reason = "synthesis keeps one flop for each address field that the queue entries' words repeat, which the rtl check no longer partners after scan insertion"

# the bumps' feed points, generated from the top's grid
[[rebuilt]]
committed = "signoff/ofe_top.bumps.toml"
built = "build/ofe_top/bumps.toml"
