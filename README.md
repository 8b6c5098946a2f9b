# Talkeetna-OFE

Talkeetna-OFE is the dense optical-flow refinement engine of an automotive vision SoC, in
ASAP7 at 1,039.5 MHz. For each 32x32 block of an image it fetches the reference block, the
block's flow and a target window shifted by that flow over a 128-bit AXI4 master, warps
and linearizes the target with robust weights, and hands one 128-bit coefficient word per
pixel to one of four hardened solver tiles. Each tile runs ten red-black block SOR sweeps
and returns the refined flow, which is written back over AXI4. Software drives it through
32-bit AHB-Lite registers. The top level `ofe_top` holds five units and six SRAMs over the
four `ofe_tile` instances, 38 SRAM macros in all.

<img src="doc/images/ofe_tile_final.png" alt="Routed solver tile" height="220"> <img src="doc/images/ofe_top_final.png" alt="Routed top level" height="220">

Left, the routed tile with its fill (run 29 in the run table): the eight SRAM banks in grey,
standard cells and fill in blue, cells that keep a lane's name orange for the red lanes and
green for the black lanes, and the port pins on the east edge, which faces the top's spine.
Right, the routed top (run 42, `make doc/images/ofe_top_final.png` at commit `25f04e9`): the four tiles, the spine with its two SRAM columns, the
top's logic in the spine and the south strip (warp unit magenta, AXI master teal), fill in
blue and the port pins in red on the west edge (scan at the channel mouth, AHB-Lite beside
the south strip) and the south edge.

<img src="doc/images/ofe_top_congestion.png" alt="Top routing congestion" height="200"> <img src="doc/images/ofe_top_ir.png" alt="Top static IR drop" height="200">

Left, the top's routing congestion at global route (run 32, `flow/scripts/congestion_map.tcl`;
not drawn again for run 37, whose global route also has no overflow). Right, its static IR drop from
the sign-off `ir` check (run 37): 14.82 mV on VDD
(2.12% against the top's 2.4% share) at the north end of the spine, down from 2.83% in run 30
with wider M8 and M9 straps and twice as many M7 straps. The
tile's maps are `doc/images/ofe_tile_congestion.png` and `doc/images/ofe_tile_ir.png`
(run 29: worst drop 1.78 mV, 0.25% against 0.5%).

**Status: the tile is signed off, the top is not.** Tile run 38, built again from synthesis
at commit `82215df` on a new machine, repeats tile run 29 figure for figure and gets
`SIGNOFF PASS` from the sign-off command with `--record` (28 checks pass, the rest
do not apply to a block): setup +9.6 ps at SS, hold +3.0 ps at FF, no pin over the slew limit,
0 DRC and LVS faults. Its eco stage sizes and moves the drivers of clock nets whose routed
slew is near the limit and lets a late port register take a net above its own leaf (record
"Run 29: clock-net slew and the port register"). The sign-off command does not check the
SDC's 90 ps clock-net limit (its STA ignores `set_max_transition -clock_path`), and the
project's clock tree check finds six tile clock pins over it, up to 126.8 ps (runs 29 and 38), so that
limit is open (pending row with a 'tool:' reason, tried again on run 38). The tile's views are
released to `views/ofe_tile`, which the top reads (`make release-views`, `make check-views`).

**Top run 42** is the first top on the current RTL to reach GDS (records "Run 42: the top on
the current RTL, to the fix stage's route" and "Run 42's fix stage again: pin access in a
session of its own, then the whole route"). Its fix stage repairs on the eco route's
extraction and then routes the whole design again on the kept guides, since routing only
the changed nets stopped on DRT-1231 at the same untouched pins in every try; the stage took
2 h 01 min. The sign-off command ran on it from commit `25f04e9` with `--record`
(figures in the table below): setup +3.4 ps at func SS and hold +15.2 ps at FF,
output setup included, so slack passes in both modes at every corner for the first time at
the top, and its check failed only on run 40's pending row, now removed. Verdict:
`SIGNOFF FAIL`, 25 checks pass, among them drc (350 windows, 1 h 43 min), lvs, routing,
rtl, gatesim, mutants, ir (14.8 mV, 2.11% on VDD), sdc, corners, bench, coverage and
equiv; failed: slack (the stale row only) and clocks (3 of 12,988 register clock pins over
60 ps at TT, worst 68.2 ps at `u_sched.warp_clamp`'s clock pin; run 40 passed); open on the
pending list: size (77,388 cells), electrical (3 pins over the slew limit at every corner,
296.1 ps worst) and levels (the tile's sign-off report predated the warp unit's top-only
files). `runs/signoff.csv` holds its 15 figures. The tile's sign-off then ran again from
commit `479b232` (`SIGNOFF PASS`, 28 checks, the same figures), and `--only levels,slack`
on the top passes both but for their pending rows, which are removed; clocks, size and
electrical stay. The project's own checks on run 42 pass flat
timing of the whole die in both modes at SS and FF (hold at the tile boundary +14.4 ps at
FF; run 40: -30.6 ps), the scan shift simulation (21 of 21 chains), the supply split and
the four-state run, and fail the clock tree (5 clock pins over 90 ps at SS), the planned
hold-buffer share (6.16% against 6%) and the floorplan's pin and link-strip items (record
"Top run 42" in `runs/own_checks.rst`).

Before it, the top's last whole sign-off was run 37's (record "Sign-off of run 37", at commit `781aed1`):
`SIGNOFF FAIL`, 24 checks pass, among them drc, lvs, routing, ir (2.12%), gatesim, bench,
coverage, mutants and equiv; setup passes at every corner; hold misses by 10.7 ps at FF on one
path into `u_tile0`'s load bus; 2 pins are over the slew limit (worst 199 ps); rtl, clocks and
levels fail; size, slack and electrical are open. Since then (commits `3f1bd3b` to `1d64653`,
record "Runs 39 and 40: the rtl check's queue registers and the register file's clock
leaf"):

- rtl: the check partners the row cache's merged queue flops in the synthesized netlist but,
  after scan insertion, not bit 26 of six entries; with the queue listed under `[[retimed]]`
  it passes on a trial top's scan database (trial run 39).
- clocks: run 37's three register clock pins over 60 ps at TT are the register file's AHB
  response registers by the AHB pins, on a clock leaf shared with registers 110 um away. The
  clock stage now splits such a leaf at its widest gap; on trial run 39 the worst register
  clock pin at TT fell from 142.4 to 43.1 ps (placement estimates).
- slack and electrical: the top's eco stage repairs hold to 20 ps and slew to a 25% margin,
  since run 37's route took 22.8 ps of hold from one path and left two repair nets over the
  limit (at 25 ps the hold repair of run 40 stopped, see below).
- levels: tile run 38's sign-off report is newer than the RTL.

Top run 40, from the same synthesis on tile run 38's views with these changes, reached GDS
(record "Runs 39 and 40"). Its eco stage's hold repair to 25 ps stopped twice on its buffer
budget (RSZ-0060); at 20 ps it added 4,718 hold buffers ahead of its full route (2 h 18 min).
After the route and the trim the flow read +3.1 ps setup at SS, -16.9 ps hold at FF on run
37's path into `u_tile0`, and three pins over the slew limit (up to 193.9 ps). The sign-off
command ran on it from commit `cd94b08`, whose RTL it was built from, and was stopped in its
drc check to free memory: every other check ended, and all pass but size, slack and
electrical (rtl and clocks now pass, so their pending rows are gone; static IR drop 1.79% on
VDD; drc and levels have no verdict). Slack misses the hold above and output setup at
`scan_out[4]` by 19.2 ps; electrical has the three slew pins.

Run 41 (record "Run 41: a repair after the eco route") found why the flow had not seen the
output miss: the SDC picks its port budgets' reference pin at the clock's mean arrival when it
is read, and the final stage read it before the SPEF, which made the output budgets about
70 ps loose. The final stage, the trim and the own timing checks now read the SDC after the
SPEF. It also tried a new stage after the eco route, `fix` (`flow/scripts/fix.tcl`), which
repairs on the eco route's extraction and routes only the changed nets: on run 40 its route
of 117 nets ended clean but took 1 h 09 min and 41 GB, and after the trim setup read +3.2 ps,
hold -24.9 ps (its repeaters on the tiles' clock wires delayed `u_tile0`'s clock by 8 ps) and
two pins stayed over the slew limit (182.0 and 169.2 ps: scan-output wires that run 130 um
over tile 0, which `repair_design` buffered beside their drivers). The stage now leaves the
tiles' clock chains alone; that version has run only up to its route. Run 41 was not streamed
or signed off. Run 42, the first top on the current RTL, has its eco route with no violation
(record "Run 42: the top on the current RTL, to the fix stage's route"); its fix stage's first
route of 141 nets stopped four times on DRT-1231 and was stopped by hand; the stage then ran
again to GDS as above. Runs 40 and 41 are commit `cd94b08`'s RTL and flow, ahead of the warp unit's
size change below, so `make top` at a later commit synthesizes the top again. Each row of the
table below names the run that gave its figure.

The RTL was frozen at commit `0aa59cb` (see the specification). Six changes came after,
each with its report: the core busy level into `hclk` is now a flop (crossings report), the
tile's bank assertions wait two edges after power-up (gate-level failure from a random
start), from top run 30's global-route timing report the AXI master works out a read job's
4 KB split when the job loads and the warp unit's linearization forms its `EPS * RSQRT`
product a stage earlier in carry-save form, and from run 35's sign-off timing report the
receive side writes the target buffers from a write register (`f821fa4`), and from the
size report the warp unit's bit-exact cuts (merged from `warp-size`). None changes the
tile's synthesized netlist. Top runs 32 and 35 are built on the first four, runs 36, 37, 40 and
41 on the first five, and run 42 on all six. Every figure below names the run that made it; the run table
(`runs/runs.rst`) gives each run's record.

## Targets and measured results

| target | required | measured | source |
|---|---|---|---|
| block period, sustained workload | at most 7,000 cycles | 6,577 | `signoff run` on tile run 38, figure `bench_block_cycles` (the top's bench with the write register) |
| block period at 300 cycles of read latency | at most 7,000 cycles | 6,554 | `signoff --only bench` at `4103f3d`, `bench_min_block_cycles` |
| testbench | all runs pass | 16 of 16 items at the top; the tile in place and at its own ports | top: run 35's sign-off; tile: run 38's |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.1%; tile 100% / 100% (own bench alone 97.3% / 91.6%) | same runs |
| mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | top run 35's sign-off |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 27 / 18 (own bench alone 25 / 15) | tile run 38 |
| cells at synthesis, tile | at most 78,000 (1.5 x 52,000) | 69,796 | tile run 38, `size` |
| cells at synthesis, top's own logic | at most 51,000 (1.5 x 34,000) | 82,418, **fails** | `signoff run` on run 37, `size` |
| tile utilization | 56% | 55.9% placed; 58.8% routed (own floorplan check) | runs 23, 25 |
| outline | about 1.6:1 at the top | tile 211.086 x 127.98 um, top 523.26 x 327.24 um (1.599:1) | runs 22 to 26 |
| SLVT share | at most 32% of cells | tile 14.3%, top 8.5% | `checks/cell_mix.tcl` on runs 38 and 42 |
| hold buffers | under 8% of cell area, 6% planned | tile 3.70%, top 6.16%, **over the 6% planned** (run 40: 5.23%) | same |
| scan chains | 4 a tile, 21 at the top | 4 a tile, 21 at the top; the top's by clock gate and location; shift simulation of the routed top's netlist passes 21 of 21 | runs 25, 26; `make own-scan` on run 42 |
| routed tile setup / hold | 0 / 0 | +9.6 ps at SS / +3.0 ps at FF, passes in both modes at every corner | `signoff run` on run 38 |
| tile slew, port skew | 160 ps; 48.1 ps | no pin over; 21.9 ps | `signoff run` on run 38 (`electrical`, `clocks`) |
| tile static IR drop | at most 0.5% | 1.78 mV (0.25%) | run 38 |
| tile DRC, LVS, routing rules, RTL and netlist | clean, match | pass | run 38 |
| top setup / hold | 0 / 0 | +3.4 ps at func SS / +15.2 ps at FF, pass in both modes at every corner (run 40: passes / -16.9 ps) | `signoff run` on run 42 at `25f04e9` |
| top output setup | 0 | passes (run 40: -19.2 ps at SS at `scan_out[4]`) | `signoff run` on run 42 |
| top LVS, structure, gate-level simulation, equivalence | pass | pass | `signoff run` on run 42 |
| top RTL against netlist (`rtl`) | match | passes (run 37: 2 of 13,472 registers differed) | `signoff run` on runs 40 and 42 |
| top routing, crossings, DRC | clean | routing check, crossings and drc pass (drc on the 350 of 1,749 windows that it reads), the router's own count is 0 | `signoff run` on run 42 |
| top slew, port skew | 160 ps; 48.1 ps | 3 pins over at every corner, worst 296.1 ps at `wire20583/A` at SS, **fails** (run 40: 3, 193.8 ps); port skew passes | `signoff run` on run 42 |
| top register clock-pin slew (`clocks`) | at most 60 ps at TT | 3 of 12,988 pins over, worst 68.2 ps at `u_sched.warp_clamp$_SDFF_PP0_/CLK`, **fails** (run 40: passes) | `signoff run` on run 42 |
| top static IR drop | at most 2.4% | 14.8 mV, 2.11% on VDD, 11.4 mV, 1.63% on VSS (run 40: 1.79% on VDD) | `signoff run` on run 42 |
| clock-net slew | 90 ps (SDC) | tile: 6 pins over, worst 126.8 ps (runs 29 and 38; run 34 on a branch: none over, 81.2 ps); top: 5 over at SS, worst 129.7 ps at `clkbuf_0_u_warp.g_fifo[0].u_clock_gate.clk/A` (run 42; run 40: 11, 189.6 ps), **fail** | `checks/clock_tree.tcl` |
| flat timing of the die | 0 / 0 | setup +3.4 ps (func SS), hold +3.0 ps (func FF, inside the tiles), tile boundary hold +14.4 ps at FF, pass in both modes at SS and FF (top run 40: -24.0 / -30.6 ps) | `checks/flat_timing.tcl` on tile 38 and top 42 |

## Open items

- Tile: nothing is open at the tile's own level. The eco stage (`flow/scripts/eco.tcl`)
  repairs setup by Vt swaps, sizes or moves the drivers of clock nets near the slew limit,
  moves late port registers to an earlier net of their own gate, delays capture flops' clocks
  where their paths out and hold can spare it, repairs slew with the test controls freed and
  then hold, legalizes the changed cells with the rest held, and routes the whole tile again
  on its kept guides, since routing the changed nets alone stopped twice on untouched pins
  (DRT-1231; record "Hold and setup ECO trials on the routed tile"). The margins it leaves
  are thin (setup 9.6 ps, hold 3.0 ps at FF); in the whole die's flat timing with top run
  35 its boundary paths pass (hold 2.1 ps at FF).
- Tile clock-net slew: six pins over the SDC's 90 ps (own clock tree check), worst an SRAM
  clock fed 180 um from its tree net. Runs 33 and 34 (record "SRAM clock repeaters and the
  90 ps clock-net limit (run 33)"; built from the branch `tile-clock`, which did not move
  with the repository to a new machine, so the change is in the record only) put repeaters
  between each SRAM's tap and pin in the clock stage and meet the limit (worst 81.2 ps).
  Run 34, with the new Vt-swap trim, meets setup (+4.4 ps) and hold (+1.3 ps) at sign-off, but
  13 pins break the 160 ps slew limit after its eco route (seven `SE` pins of one lane's
  products at up to 216 ps), so the tile's build stays at run 29's flow (run 38 repeats it). The eco stage needs a
  slew repair after its hold repair and route.
- Top timing: run 42 passes the sign-off's slack check in both modes at every corner, with
  thin margins: setup +3.4 ps at func SS after the trim's one Vt swap (-2.9 ps before it),
  hold +15.2 ps at FF. The fix stage repairs on the eco route's extraction, but since it now
  routes the whole design again, its repair was judged on wires that the route then changed
  (the setup it left at +4.7 ps on its estimates came back at -2.9 ps); nothing bounds that
  change. Routing only the changed nets would keep the repair's wires, but the router stopped
  on DRT-1231 at untouched pins in every try (record "Run 42's fix stage again"), where pin
  access in a session of its own found every pin accessible; its cause is inside the
  router's rip-up and was not found. The stage takes about 2 hours at the top (33 GB for the
  route's session beside 8 GB for the stage's own), like the eco stage, and nothing else of
  that size can run beside it.
- Top clocks: the sign-off's register clock-pin slew at TT fails on run 42, 3 of 12,988 pins
  over 60 ps, worst 68.2 ps at `u_sched.warp_clamp`'s clock pin (run 40 passed). That flop
  hangs on a level-4 net of the warp unit's gated tree beside its 12 leaf buffers, about
  78 um from the net's driver; how it came there, and which the other two pins are, was not
  traced.
- Top slew: three pins over the 160 ps limit at every corner on run 42 (sign-off: 296.1 ps
  at `wire20583/A` and 171.0 ps at `wire20756/A` at SS; the flow's report: `wire13495/A` at
  165.0 ps). Each is the far end of a two-pin net that runs
  about 130 um along tile 0's west edge between the south strip's corner and the channel
  mouth, driven by one of the fix stage's own `repair_design` buffers at the other end: the
  repair and the stage's repeater step judge the new nets on placement estimates, shorter
  than the routed wires, and no buffer can stand along tile 0's edge. Run 40 had two such
  scan-output wires (193.8 ps) and the split hclk leaf's driver (189.6 ps, mended since).
  They need a route through the channel, ports nearer their drivers, or a repair on routed
  wires that places buffers in the channel. The top's clock nets break the SDC's 90 ps at 5
  pins at SS (own check on run 42, worst 129.7 ps).
- Own checks on top run 42 with tile run 38 (record "Top run 42" in `runs/own_checks.rst`,
  run by hand with `make own-*` and `tests/xcheck/run.sh` at `25f04e9`): flat timing of the
  whole die passes in both modes at SS and FF (setup +3.4 ps, hold +3.0 ps inside the tiles
  at FF, tile boundary hold +14.4 ps at FF; run 40: -30.6 ps there), the scan shift
  simulation 21 of 21 chains, the supply split and the four-state run; the cell mix fails
  the planned hold-buffer share (6.16% against 6%, the eco stage's 5,006 hold buffers;
  under the 8% limit), the clock tree check fails as above, and the floorplan check finds
  104 pin faults (the top's supply pins have shapes on M8 as well as M9) and 261 of 1,632
  link cells outside their strips. The tile's Liberty model leaves the derates out of its
  hold constraints (`write_timing_model`; 173.1 ps at `ld_coef[0]` at FF against 197.4 ps
  in the tile's own check, record "Top run 40"); the fix stage repairs hold at the tiles'
  inputs to 20 ps more for it, and views that carry the derates would rebuild the top from
  its floorplan and are not made. The tile's routed utilization is 59.4% against 56% (run
  29).
- The top's runs 35 and 37 used tile run 29's views, run 40 those of run 38, which repeats it. Tile run 34's flow changes (SRAM clock
  repeaters, the `scan_in` port buffer) touch the scan and clock stages of both levels, so
  merging them rebuilds the top from its scan stage.
- Size: the top's own logic is 82,087 cells against 51,000 (runs 32 and 35). The warp unit maps to 64,428
  and the AXI master to 14,939. Squares, shift registers of alternate polarity (each flop's
  inverted output feeds the next) and the carries of dropped low bits take the warp unit to
  58,533 cells with every output bit unchanged (a random co-simulation of old against new
  over 4,500 blocks; no formal proof), and the top's synthesis to 77,388 cells by the size
  check's count (record "Warp unit size at unchanged outputs"). Top runs 40 and 41 are built
  from the RTL before this change; run 42 is built from it (83,121 cells at synthesis), and
  its sign-off's size check counts 77,388. The rest of the gap needs
  fewer or narrower products, which the numerics would have to allow (about 9,000 cells from
  the candidates in that record). The sign-off limits plan 52,000 cells a tile and 34,000 at the top, twice
  the requirements' estimates of 26,000 and 17,000, and against 1.5 times 26,000 the tile's
  69,796 would fail as well.
- At a release only the design's own testbench counts, and the top-level testbench alone
  reaches 97.3% of the tile's lines, 91.6% of its branches and catches 25 of its 30 mutants
  (15 of 20 control mutants; it cannot set a nonzero weight outside a block).
- Pin plan: the AHB-Lite, interrupt, `hclk` and `hresetn` pins are beside the south strip,
  not at the channel mouth as the first floorplan had them (record "Top runs 36 and 37"), and
  the floorplan document says so. Placement put the register file in the spine in run 32 and
  in the south strip in runs 36 and 37; nothing holds it to either.
- `flow/scripts/ofe_top.checks.tcl` repeats the link-strip arithmetic of
  `flow/scripts/ofe_top.place.tcl`; they are kept apart for now because the placement script
  is an input of the top's placement stage. Likewise `flow/scripts/fix.tcl` and
  `flow/scripts/fix_route.tcl` repeat the eco stage's legalization, whole route, antenna and
  summary steps, since `flow/scripts/eco.tcl` is an input of the tile's eco stage and is left
  unchanged until the tile is built again.

An earlier probe of the testbench found 15 warp stall cycles in the low-gradient case at
read latency 0. With the new AXI master's flow-in queue the top's unit test at latency 0
shows none, but the old cause was not found.

`signoff/pending` lists every sign-off item that is known to fail, with its figure.

## Running it

The test command, which CI runs on a clean clone:

    make -j 3 ci

It runs the reference model's checks, the four-state Icarus check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile through global placement with
its floorplan and scan check, and `signoff run --early` on the placed tile and the top's
netlist.

Other targets: `make tile` builds the tile to GDS and its views, `make release-views` copies
those views to `views/ofe_tile`, `make check-views` fails if the tile's build gives other
views than the released ones, `make top` builds the top to GDS on the released views (and the
tile's GDS) with its bumps' feed points, `make <stage> DESIGN=<design>` stops at a stage (the
stages are listed in `doc/flow.rst`), `make signoff` builds both levels and runs `make check-views`, the sign-off
command on the tile and then the top, and the project's own checks (`make own-checks`),
`make pictures` draws the layout pictures, `make pin_plan` and `make bumps` write the tile's
frozen pins and the top's feed points again, and `bash tests/bench/run.sh` runs the
testbench alone. `build/` may be a link to a cache folder.

The project's own checks cover what the sign-off command does not measure: flat timing of
the whole die (`checks/flat_timing.tcl`), the SLVT share and hold-buffer area
(`checks/cell_mix.tcl`), clock skew and insertion at each level (`checks/clock_tree.tcl`), the
floorplan targets on the routed databases (`flow/scripts/check_floorplan.tcl`), the scan shift
simulation (`tests/scan/run.sh`) and the four-state Icarus run (`tests/xcheck/run.sh`). Static
IR drop is the sign-off command's `ir` check, fed at the tile's M7 pins and at the top's bumps
(`signoff/ofe_top.bumps.toml`). `checks/supply_split.tcl` holds the split of the 3% budget and
those feed points against the routed top, and `checks/bad_inputs.sh` shows every own check
failing on a bad copy of its input.

Tools: the `signoff` command is the project's sign-off and is required. The flow also uses
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3,
KLayout with its Python module (`PYTHON_EXE`) and the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), used in place.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, arithmetic, unit documents, flow, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tests/` | generated cases (`tests/cases`, made by `model/gen_cases.py`), the tile testbench, unit harnesses, the four-state check, the scan shift simulation |
| `flow/` | Yosys and OpenROAD scripts, settings by stage, constraints by mode |
| `checks/` | the project's own checks: flat timing, cell mix, clock trees, supply split, bad inputs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the tile's released views for the top, generated by `make release-views` |
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `runs/` | the run table and a record of each run that decided something |

The layout pictures under `doc/images` are drawn by `flow/scripts/picture.py` from the
placed and routed databases.
