# Talkeetna-OFE

Talkeetna-OFE is the dense optical-flow refinement engine of an automotive vision SoC, in
ASAP7 at 1,039.5 MHz. For each 32x32 block of an image it fetches the reference block, the
block's flow and a target window shifted by that flow over a 128-bit AXI4 master, warps
and linearizes the target with robust weights, and hands one 128-bit coefficient word per
pixel to one of four hardened solver tiles. Each tile runs ten red-black block SOR sweeps
and returns the refined flow, which is written back over AXI4. Software drives it through
32-bit AHB-Lite registers. The top level `ofe_top` holds five units and six SRAMs over the
four `ofe_tile` instances, 38 SRAM macros in all.

<img src="doc/images/ofe_tile_final.png" alt="Routed solver tile" height="220"> <img src="doc/images/ofe_top_place.png" alt="Placed top level" height="220">

Left, the routed tile with its fill (run 23 in the run table): the eight SRAM banks in grey,
standard cells and fill in blue, cells that keep a lane's name orange for the red lanes and
green for the black lanes, and the port pins on the east edge, which faces the top's spine.
Right, the placed top (run 16): the four tiles, the spine with its two SRAM columns, and the
top's logic (warp unit magenta, AXI master teal) in the spine and the south strip.

**Status: not signed off.** The tile has been built from synthesis to GDS with this pass's
grid, clock tree and outline (run 23). `signoff run` passes its rtl, ir, drc, lvs, equiv
and gatesim checks among others, and misses setup by 25 ps, hold by 23 ps, port skew by 4 ps
and the slew limit on the scan enable's nets (details below). The top was built on the tile's
views to GDS (run 24: 5 router violations, setup -260.7 ps, hold -196.1 ps), and a sign-off
run without drc and mutants passed 18 checks and failed gatesim, structure, crossings,
routing, lvs, slack, clocks, electrical, levels and record (see Open items). The gatesim
failure came from the tile's bank assertions at power-up, and a gatesim run on the same
netlists passes since their fix. What failed and what was not run is listed below and in `signoff/pending`.

The RTL is frozen at commit `0aa59cb` (see the specification). Since then only the guard of
the tile's bank assertions has changed, which synthesis does not read (run record "Top
gate-level simulation from random starts"). Every figure below names the
run that made it; the run table (`runs/runs.rst`) gives each run's commit.

## Targets and measured results

| target | required | measured | source |
|---|---|---|---|
| block period, sustained workload | at most 7,000 cycles | 6,579 | `signoff --only bench` at `4103f3d`, figure `bench_block_cycles` |
| block period at 300 cycles of read latency | at most 7,000 cycles | 6,554 | same run, `bench_min_block_cycles` |
| testbench | all runs pass | 16 of 16 items at the top; the tile in place and at its own ports | same run |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.1%; tile 100% / 100% | same run |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 27 / 18; tile 27 / 18 | same run |
| cells at synthesis, tile | at most 78,000 (1.5 x 52,000) | 69,796 | `signoff --only size` |
| cells at synthesis, top's own logic | at most 51,000 (1.5 x 34,000) | 81,897, **fails** | `signoff --only size` |
| tile utilization | 56% | 55.9% placed | run 23 |
| tile outline | about 1.6:1 at the top | tile 211.086 x 127.98 um, top 523.26 x 327.24 um (1.599:1) | runs 22 to 24 |
| SLVT share | at most 32% of cells | tile 13.8% routed | run 23, `checks/cell_mix.tcl` |
| hold buffers | under 8% of cell area, 6% planned | tile 5,036 cells before routing | run 23 |
| scan chains | 4 a tile, 21 at the top | 4 a tile, 21 at the top, stitched by location | runs 23, 24 |
| routed tile setup / hold | 0 / 0 | -24.7 ps at SS / -22.8 ps at FF (103 endpoints), **fail** | `signoff run` on run 23 |
| tile clock-net slew, port skew | 160 ps data, 90 ps clock; port skew 48.1 ps | 510 pins over 160 ps at SS (scan enable nets); port skew 51.9 ps (1 of 313 over), **fail** | same |
| tile static IR drop | at most 0.5% | passes | same |
| tile DRC, LVS, routing rules | clean | pass | same |
| tile RTL against netlist | match | passes | same |
| top setup / hold | 0 / 0 | -260.7 ps at SS (331 endpoints), **fail** | `signoff run` on run 24, without drc and mutants |
| top routing, LVS | clean | 4 Metal_Spacing markers at SRAM pins; the mirrored tiles not at their place in the GDS, **fail** | same |
| top IR, flat timing, own checks | pass | ir passed in that run; flat timing and own checks not run | same |

## Open items

- Tile timing after routing: setup -13.8 ps at SS on five lane paths and hold -22.8 ps at FF
  on 103 endpoints, most of them scan paths between neighbouring flops and the state banks'
  data inputs. The flow's eco stage only swaps Vt (run 23: -24.7 to -15.3 ps). A hold and
  setup ECO with an incremental detailed route was written and its repair works, but its
  route needs a whole-tile detailed route of about 24 GB and was not adopted (record "Hold
  and setup ECO trials on the routed tile").
- Tile slew: 510 pins over 160 ps at SS, nearly all on the `scan_en` tree, because the
  global-route repair does not free the test controls from their case analysis as the
  placement and scan stages do. Port skew is 51.9 ps against 48.1 ps (one register).
- Tile opens: Vt swaps by `repair_timing` on the routed database, with the incremental
  global route that keeps them from crashing, left the swapped cells' nets without wires (82
  nets of 23 cells open in run 23's first finish). The eco stage now carries the routed
  database unchanged, so setup is -24.7 ps instead of the -13.8 ps that the swaps reached.
- The top (run 24) was built on the views of run 22's tile, whose outline and pins run 23
  keeps, with its global-route repair turned off (repair_design ran single-threaded for over
  25 minutes). It routed to 5 violations in 25 detailed-route iterations (33 GB at four
  threads) and reached GDS at -260.7 ps setup and -196.1 ps hold. Its sign-off run (drc and
  mutants left out) failed: gatesim (an assertion in the tile, ofe_tile.sv line 428, from
  one random start, now fixed), structure (50 constant outputs and 42 unread
  inputs not listed), crossings (269 clk/hclk crossings without a [[crossing]] entry, and
  hresetn's first stage feeding more than one flop), routing (4 spacing markers at the
  SRAMs' lowest pins, as in the tile before its gap), lvs (the mirrored tiles not at their
  place in the GDS), slack, clocks (port skew 173 ps), electrical (1,189 slew pins, long
  wire-buffer chains), levels (the tile GDS had not been judged by its own run when the top
  read it) and record (no top row). None of these has been diagnosed further. Flat timing
  and the top's own checks were not run.
- Structure and crossings were judged again on run 24's netlist with the top's lists filled
  in. Structure passes, with 50 constant outputs (fixed AXI4 fields, aligned addresses,
  short bursts) and 42 unread inputs (AHB address bits outside the register map, IDs,
  HBURST, HPROT) listed with their reasons. Crossings finds one real fault: the core busy
  level reaches `u_regs.u_busy_sync` through a decode of two state bits. The RTL now
  registers it, which the next top run has to carry into the netlist.
- Size: the top's own logic is 81,897 cells against 51,000. The warp unit maps to 64,428
  and the AXI master to 14,939; the next cut must come from fewer or narrower products in
  the warp unit. The sign-off limits plan 52,000 cells a tile and 34,000 at the top, twice
  the requirements' estimates of 26,000 and 17,000, and against 1.5 times 26,000 the tile's
  69,796 would fail as well.
- At a release only the design's own testbench counts, and the top-level testbench alone
  reaches 97.3% of the tile's lines, 91.4% of its branches and catches 25 of its 30 mutants
  (15 of 20 control mutants; it cannot set a nonzero weight outside a block). The tile
  testbench at its own ports counts today as an extra bench.
- No congestion map is drawn: the global router reports overflow only, and both levels
  routed globally without any.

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

Other targets: `make tile` builds the tile to GDS and its views, `make top` builds the top to
GDS on them with its bumps' feed points, `make <stage> DESIGN=<design>` stops at a stage (the
stages are listed in `doc/flow.rst`), `make signoff` builds both levels and runs the sign-off
command on the tile and then the top with the project's own checks (`make own-checks`),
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
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `runs/` | the run table and a record of each run that decided something |

The layout pictures under `doc/images` are drawn by `flow/scripts/picture.py` from the
placed and routed databases.
