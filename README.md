# Talkeetna-OFE

Talkeetna-OFE is the dense optical-flow refinement engine of an automotive vision SoC, in
ASAP7 at 1,039.5 MHz. For each 32x32 block of an image it fetches the reference block, the
block's flow and a target window shifted by that flow over a 128-bit AXI4 master, warps
and linearizes the target with robust weights, and hands one 128-bit coefficient word per
pixel to one of four hardened solver tiles. Each tile runs ten red-black block SOR sweeps
and returns the refined flow, which is written back over AXI4. Software drives it through
32-bit AHB-Lite registers. The top level `ofe_top` holds five units and six SRAMs over the
four `ofe_tile` instances, 38 SRAM macros in all.

<img src="doc/images/ofe_tile_place.png" alt="Placed solver tile" height="220"> <img src="doc/images/ofe_top_place.png" alt="Top level at global placement" height="220">

Left, the placed tile (run 7 in the run table): its eight SRAM banks in grey, standard
cells in blue (cells that keep a lane's name are orange for the red lane and green for the
black lane) and the port pins on the east edge, which faces the top's spine. Right, the
top at global placement (run 9): the four tiles, the spine with its two SRAM columns, and
the top's logic (warp unit magenta, AXI master teal) in the spine and the south strip.

**Status: not signed off.** This is the trial netlist: the specification, the reference
model, the full RTL and its testbench, the constraints and the flow through placement at
both levels. Clock trees, routing, GDS and the full sign-off run are not built yet.

## Targets and measured results

The RTL behind every figure is that of commit `755d1ab`, and the tile's RTL is unchanged
since `e43bbaa`. Run numbers refer to the table in `runs/runs.rst`. The testbench and
mutant figures come from sign-off runs of the testbench as of commit `acd0685`.

| target | required | measured | source |
|---|---|---|---|
| block period, sustained workload | at most 7,000 cycles | 6,590 | testbench run `workload` |
| block period at 300 cycles of read latency | at most 7,000 cycles | 6,581 | testbench run `latency300` |
| testbench runs | all pass | 12 of 12 at the top, 3 of 3 for the tile in place | `signoff --only bench` |
| mutants caught, top: all modules / control | 85% / 70% | 87% (26 of 30) / 90% (18 of 20) | `signoff --only mutants` |
| mutants caught, tile: all modules | 85% | 83% (25 of 30) | `signoff --only mutants` |
| `signoff --early` (constraints, taps) | pass | partial pass, nothing failed, both levels | tile global placement, top netlist |
| cells, tile at synthesis | 26,000 planned; at most 78,000 (1.5 x 52,000) | 66,342 | `signoff --only size`, passed |
| cells, top's own logic at synthesis | 17,000 planned; at most 51,000 (1.5 x 34,000) | 126,150 logic, 138,027 in all | `signoff --only size`, failed |
| tile utilization | 56% | 55.9% | run 7 |
| tile setup WNS at SS, placed, ideal clock | about -48 ps or better | -190 ps (TNS -32.5 ns) | run 7 |
| SLVT share | at most 32% of cells | 5.5% (tile) | run 7 |
| die aspect | 1.55 to 1.65 | 1.599 (534.60 x 334.26 um) | top floorplan, run 9 |
| coverage, gate-level simulation, timing with parasitics, IR drop, DRC, LVS | pass | not run | first full pass, to come |

## Open items

- Timing: the placed tile misses setup by 190 ps, in the lanes' product-sum stages. The
  RTL was retimed once (lane of ten stages); the next steps are timing repair after
  placement (a first `repair_timing` at the tile did not finish its first iteration in
  28 minutes) and a higher SLVT share, which is at 5.5% of the 32% allowed.
- Size: the top's own logic is 2.5 times the limit of 1.5 times its planned size. The warp
  unit alone maps to about 78,000 cells. The sign-off limits plan 52,000 cells a tile and
  34,000 at the top, twice the estimates of the requirements (26,000 and 17,000);
  against 1.5 times 26,000 the tile's 66,342 would fail as well.
- The top reaches global placement only. Its detailed placement fails on 227 tap and
  edge cells outside the rows (DPL-0033), a fault of the top's row cutting, and with the
  link registers' regions the detailed placer crashes. Electrical repair is off at the top,
  because `repair_design` made no progress in 18 minutes on 126,000 nets, so its placed
  timing (WNS -1,261 ps unbuffered) is not yet meaningful.
- A probe of the testbench found 15 warp stall cycles in the low-gradient case at read
  latency 0 with the bus always ready, where the gradient run, at its own timing, sees 0.
  It is not yet explained.
- Mutants: 25 of 30 caught at the tile level, one short of the bar. The tile is tested in
  place through the top's ports, and several survivors change behaviour that the ports
  show only when the configuration changes during a load.
- Not built yet: scan stitching, clock trees, routing, GDS, the tile's final views, flat
  timing, IR drop, coverage, and `make signoff`.

`signoff/pending` lists every sign-off item that is known to fail, with its figure.

## Running it

The test command, which CI runs on a clean clone:

    make -j 3 ci

It runs the reference model's checks, the four-state Icarus check, `signoff run --only
lock,design,bench,mutants` at both levels, the tile through global placement with its
floorplan and scan check, and `signoff run --early` on the placed tile and the top's
netlist. A clean clone took 13 minutes on 15 cores, three parts side by side.

Other targets: `make tile` and `make top` build each level through placement, `make
pictures` draws the layout pictures, `make lanes` repeats the lane-count study, and `bash
tests/bench/run.sh` runs the testbench alone. `build/` may be a link to a cache folder.

Tools: the `signoff` command is the project's sign-off and is required. The flow also uses
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3, KLayout's Python
module (`PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`), used in
place.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, arithmetic, unit documents, flow, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tests/` | generated cases (`tests/cases`, made by `model/gen_cases.py`), unit harnesses, the four-state check |
| `flow/` | Yosys and OpenROAD scripts, settings by stage, constraints by mode |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for sign-off, written by `designs/gen_designs.py` |
| `runs/` | the run table and a record of each run that decided something |

The layout pictures under `doc/images` are drawn by `flow/scripts/picture.py` from the
placed databases.
