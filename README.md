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

Left, the routed tile with its fill (run 15 in the run table): the eight SRAM banks in grey,
standard cells and fill in blue, cells that keep a lane's name orange for the red lanes and
green for the black lanes, and the port pins on the east edge, which faces the top's spine.
Right, the placed top (run 16): the four tiles, the spine with its two SRAM columns, and the
top's logic (warp unit magenta, AXI master teal) in the spine and the south strip.

**Status: not signed off.** The tile has been taken through clock trees, routing, fill and
GDS once, and the sign-off command has been run on it; the top is placed but has no clock
tree or routing yet. What failed and what was not run is listed below and in
`signoff/pending`.

## Targets and measured results

Run numbers refer to the table in `runs/runs.rst`. The RTL behind every figure is that of
commit `1d0e3b7`. The tile's routed figures (run 15) come from the flow of commit `c58672a`
with the tile outline sized for a placed growth of 1.085; commit `9733f37` then sized it for
the measured 1.028, and the tile has not been rebuilt with it. The testbench, coverage and
mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` at commit
`1d0e3b7`, the tile's routed figures from a full `signoff run signoff/ofe_tile.toml` on
run 15.

| target | required | measured | source |
|---|---|---|---|
| block period, sustained workload | at most 7,000 cycles | 6,579 | `signoff --only bench`, figure `bench_block_cycles` |
| block period at 300 cycles of read latency | at most 7,000 cycles | 6,554 | same run, `bench_min_block_cycles` |
| testbench | all runs pass | 12 of 12 at the top; the tile in place and at its own ports (3 runs) | `signoff --only bench` |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.1%; tile 100% / 100% | `signoff --only coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 27 / 18; tile 27 / 18 | `signoff --only mutants` |
| cells at synthesis, tile | at most 78,000 (1.5 x 52,000) | 70,820 | `signoff --only size` |
| cells at synthesis, top's own logic | at most 51,000 (1.5 x 34,000) | 81,911, **fails** | `signoff --only size` |
| tile utilization | 56% | 53.7% placed (run 15), outline since resized | run 15 |
| placed setup WNS at SS, scan flops, ideal clocks | about -48 ps or better | tile -3.7 ps (run 15), top -1.2 ps (run 16) and -2.8 ps (run 18) | runs 15, 16, 18 |
| SLVT share | at most 32% of cells | tile 12.1% routed, top 5.7% placed | `checks/cell_mix.tcl`, run 16 |
| hold-buffer area | under 8%, 6% planned | tile 3.75% (5,520 cells) | `checks/cell_mix.tcl` on run 15 |
| scan chains | 4 a tile, 21 at the top | tile 4 of 2,162 or 2,163 flops, shifted on the routed netlist; top 21 stitched (run 18) | `tests/scan/run.sh`, scan stage |
| routed tile setup / hold | 0 / 0 | -50.3 ps at SS / -21.9 ps at FF, **fail** | `signoff run`, slack |
| tile slew, clock and port skew | 160 ps, 90 ps clock; port skew 48 ps | 529 pins over 160 ps; port skew 92.0 ps, **fail** | `signoff run`, electrical and clocks |
| tile static IR drop | at most 0.5% | 1.03% on VDD, **fail** | `signoff run`, ir |
| tile DRC, LVS | clean | V1.M2.EN.2 and corner spacing by the thousand, 17 wires missing from the GDS, **fail** | `signoff run`, drc and lvs |
| top setup after the clock tree | 0 | -495.1 ps (constraint faults, see open items) | run 19 |
| top routing, GDS, flat timing | pass | not run | |

## Open items

- The top is placed and has a first clock tree, but no routing. Its first tree (run 17) was
  built on tile views written from the placed tile, whose clock pin declared 22.5 ns of
  insertion, and the tree builder answered with 6,609 delay buffers. On the routed tile's
  views (run 19) it needed 181, and setup after the tree misses by up to 495 ps on
  constraint faults: the `rst_n` bound into the `hclk` synchronizer counts the clock's
  arrival twice, and the scan ports carry functional budgets for paths that functional mode
  never uses. The tree spreads the top's registers over 700 ps, and hold repair (run 20)
  stopped at its 8% buffer budget with -184 ps left on scan paths and the reset
  synchronizer. Routing, GDS, the top's sign-off run and flat timing follow.
- The routed tile misses setup by 50 ps and hold by 22 ps. The hold repair ran before
  routing only, and the routed database has only a Vt-swap stage for setup, so a hold ECO
  on the routed database is the next step. Setup read +43.6 ps at SS right after routing
  and -50.3 ps in the final stage, and that difference is not yet understood.
- Routing quality: the sign-off reading of the routed tile shows thousands of corner
  spacing, minimum area and V1 enclosure errors that stock blocks do not have, and 17 wires
  were lost when the GDS was streamed. The router and stream settings need to follow a stock
  asap7 block's.
- Clock tree: the tree builder balances the lane clock gate's tree and the ungated tree to
  about 190 ps of skew, which costs port skew (92 ps against 48), 5,532 hold buffers and
  slew at the leaf buffers. The SRAM clocks arrive 10 to 125 ps before their launching
  registers for six of the eight banks, and up to 35 ps after for the others (R4).
- IR drop of the tile is twice its 0.5% share.
- The `rtl` check finds 1,332 lane registers (the nibble products) whose next state differs
  from the RTL as it reads it, while netlist-to-synthesis equivalence and the gate-level
  runs pass. Not yet diagnosed.
- Size: the top's own logic is 81,911 cells against 51,000. The warp unit maps to 64,428
  and the AXI master to 14,939; the next cut must come from fewer or narrower products in
  the warp unit. The sign-off limits plan 52,000 cells a tile and 34,000 at the top, twice
  the requirements' estimates of 26,000 and 17,000, and against 1.5 times 26,000 the tile's
  70,820 would fail as well.
- At a release only the design's own testbench counts, and the top-level testbench alone
  catches 25 of 30 tile mutants (it cannot set a nonzero weight outside a block). The tile
  testbench at its own ports counts today as an extra bench.
- `runs/signoff.csv` has no recorded row yet, so the `record` check fails.
- Not run: flat timing (the script is `checks/flat_timing.tcl`), the clock-tree check at
  the top, the shift mode in the flow's own stages, and `make signoff` as a whole.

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
GDS on them, `make <stage> DESIGN=<design>` stops at a stage (the stages are listed in
`doc/flow.rst`), `make signoff` builds both levels and runs the sign-off command on the tile
and then the top with the project's own checks (`make own-checks`), `make pictures` draws
the layout pictures, and `bash tests/bench/run.sh` runs the testbench alone. `build/` may be
a link to a cache folder.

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
| `checks/` | the project's own checks: flat timing, cell mix, clock trees |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `runs/` | the run table and a record of each run that decided something |

The layout pictures under `doc/images` are drawn by `flow/scripts/picture.py` from the
placed and routed databases.
