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
Right, the routed top (run 45, `make doc/images/ofe_top_final.png` at commit `cd047c5`): the
four tiles, the spine with its two SRAM columns, the top's logic in the spine and the south strip (warp unit magenta, AXI master teal), fill in
blue and the port pins in red on the west edge (scan at the channel mouth, AHB-Lite beside
the south strip) and the south edge.

<img src="doc/images/ofe_top_congestion.png" alt="Top routing congestion" height="200"> <img src="doc/images/ofe_top_ir.png" alt="Top static IR drop" height="200">

Left, the top's routing congestion at global route (run 45, `make
doc/images/ofe_top_congestion.png RUN_ofe_top=45` at commit `cd047c5`; no overflow, 0.7% of
the area outside the tiles and macros over 95%, in the spine and the south strip). Right, its
static IR drop from the sign-off `ir` check on run 45 (`make doc/images/ofe_top_ir.png
RUN_ofe_top=45`): 14.83 mV on VDD (2.12% against the top's 2.4% share) at the north end of
the spine, 11.38 mV (1.63%) on VSS. The
tile's maps are `doc/images/ofe_tile_congestion.png` and `doc/images/ofe_tile_ir.png`
(run 29: worst drop 1.78 mV, 0.25% against 0.5%).

**Status: neither level is signed off in either revision.**

- Tile, base revision: tile run 38 passes the sign-off command (`SIGNOFF PASS`, 28 checks,
  at commit `82215df`, and again on its rebuild at `50ceb06`). It is not signed off while
  its clock-net slew is open: the project's clock tree check finds six tile clock pins over
  the SDC's 90 ps (worst 126.8 ps), which the sign-off command does not check (pending row
  with a 'tool:' reason). Its views are released to `views/ofe_tile`, which the top reads
  (`make release-views`, `make check-views`; the check passes on the tile's rebuild from
  synthesis at `46d3699`).
- Top, base revision: top run 45 is the layout of the current RTL (with the row cache's
  stamp and the done report's mends of commit `f47f916`), built by `make` from synthesis
  with the flow of commit `25d40a7` (the fix stage on from `b9c971c`, which changed only
  documents). The sign-off command on it (`signoff run signoff/ofe_top.toml -j 7
  --record` at commit `cd047c5`) gives `SIGNOFF OPEN`: 27 checks pass, among them slack
  (setup +4.3 ps at func SS, hold +4.8 ps at FF, every corner in both modes), lvs, drc,
  rtl, equiv, gatesim, routing, ir, crossings and the function checks; size, electrical
  and clocks are open on the pending list. The top's own logic is 77,128 cells against
  51,000; five pins are over 160 ps (worst 298.8 ps), four of them on scan chains whose
  ports lie 130 um from their registers beyond tile 2 (Open items); and the `clk` port skew
  is 59.4 ps at SS against 48.1 ps, worst at a register of the AXI master's write queue. That run began with
  run 42's rows for electrical and clocks (clocks' row named the clock-pin slew, which now
  passes); the rows now give run 45's figures. `make check-views` passes on it. `make` on
  another machine in an empty build folder (run 51, commits `46d3699` to `4d8aaed`, the same
  flow) repeats run 45 up to the hold stage and then differs from its global route on:
  final setup +3.1 ps at SS and hold +4.9 ps at FF in the flow's report, four pins over 160
  ps (three on the scan wires at the channel mouth, worst 293.2 ps, and `clkbuf_0_hclk/A` 178.1 ps). Run 51
  has no GDS and the sign-off command has not run on it.
- Automotive-grade ECO revision (10 ps hold uncertainty at SS and FF, 120 ps data-net slew,
  at most 3% of each level's standard cells added or resized; function, macro and tile
  places, clock tree and power grid frozen): locked limits `signoff/ofe_tile_eco.limits.toml`
  and `signoff/ofe_top_eco.limits.toml`, a sign-off configuration for each level with a
  `[frozen]` table (`signoff/ofe_tile_eco.toml`, `signoff/ofe_top_eco.toml`), the SDC
  additions `flow/sdc/*.eco.sdc` and the ECO script `flow/scripts/automotive.tcl` (`make
  automotive`, `make automotive-top`, with a second slew repair on the route's extraction
  for the tile, `flow/scripts/automotive_slew.tcl`). The tile's (run 49, `make automotive`
  with the script of commit `cd66592` on run 47's repair and route) adds or resizes 855 of
  the 2,441 cells that 3% allows, with registers and clock gates untouched, and reads setup
  +5.1 ps at SS and hold +8.0 ps at FF; `make` at `46d3699` and again at `99c7a88` in an
  empty build folder gives the same figures. The sign-off command on those rebuilds
  (`signoff run signoff/ofe_tile_eco.toml --record` at commits `5d533ad` and `9d34c3b`)
  gives `SIGNOFF OPEN` with the same figures: 28 checks pass, frozen,
  slack, goals, lvs, drc, equiv and rtl among them; electrical is open on one pin, the SRAM
  clock pin `g_coef_bank[0].u_coef.u_ram/clk` (126.6 ps at SS) of the frozen clock tree,
  which already breaks the base's 90 ps clock-net limit. The top's ECO is not built on run
  49's views: the top's figures here (run 48, `make automotive-top` at `cd047c5`, on top
  run 45) were made over the tile's run 47, before its second slew repair. Run 48 adds or
  resizes 1,523 of the 3,336 cells that 3% allows and routes every signal net but the clock
  nets again with no violation; the flow's final report reads setup +3.4 ps at SS and hold
  +3.3 ps at FF under 10 ps of hold uncertainty, and ten pins over 120 ps: the base's
  scan-chain nets (up to 283.8 ps), the `hclk` port and its tree's root (156.3 and 185.6
  ps) and five pins at 120.2 to 124.1 ps. The sign-off command on it (`signoff run
  signoff/ofe_top_eco.toml -j 14 --record` at commit `d3e42ba`) gives `SIGNOFF OPEN`: 27
  checks pass, among them frozen, slack (setup +3.4 ps at SS, hold +3.3 ps at FF, every
  corner in both modes), lvs, drc, rtl, equiv and goals (`eco_cells_changed` 1.49% by the
  check's count); size, electrical (ten pins over 120 ps at SS) and clocks (the base's
  `clk` port skew, 58.1 ps at SS, which the frozen tree keeps) are open, and levels was
  open on the tile ECO's electrical. The top's ECO over run 49 (run 50) ran its repair and
  route (1,523 cells added or resized, no route violation) but not its final stage, and
  its results were not kept. `make automotive-top` on another machine built the top's base
  again (run 51) and started the top's ECO over it and the tile's run 49 (run 52): its
  repair added or resized 1,586 of the 3,339 cells that 3% allows (+6.6 ps setup and +10.0
  ps hold on its estimates), and its route, final stage and sign-off have no result yet
  (record "Top, run 52: the script on top run 51's final database"). Neither is signed off.
  `make signoff` builds and judges this revision too (`make signoff-eco`, from commit
  `5f4f831`: the sign-off command on both ECO configurations and `make own-checks-eco`), but
  it has not run as one command. No routed top ECO database exists (run 48's build was not
  kept, run 52 has no route result), so flat timing of the die with the ECO's SDC, the top's
  clock tree check and the shift simulation of its ECO netlist have never run: the hold
  across the tile boundary at 10 ps of hold uncertainty is unmeasured, since the top ECO's
  sign-off reads it from the tile's Liberty model, which leaves the derates out (pending rows
  `own:ofe_top_eco:*`). On the tile's ECO (run 49 rebuilt from synthesis at `99c7a88`, the
  same figures) `make own-checks-eco` at `9d34c3b` gives: cell mix and the shift simulation
  of its ECO netlist (4 of 4 chains) pass; the clock tree check finds 7 clock pins over the
  SDC's 90 ps at SS (the base's six and one that the ECO's route moved to 90.3 ps) and the
  floorplan check 59.8% routed utilization against 56% (rows `own:ofe_tile_eco:*`).
- The sign-off command's function checks (lock, design, bench, coverage, mutants) and its
  early constraint checks pass on the current RTL at both levels (commit `e222fdb`; the
  top's function checks again at `542734b`, with the second `random_flow` pass of `edges`),
  and so does the four-state run; CI's command on a clean clone of commit `5f4f831` passes
  (16 min, with an empty HOME, beside the tile's rebuild).

## Targets and measured results

| target | required | measured | source |
|---|---|---|---|
| block period, sustained workload | at most 7,000 cycles | 6,577 | `signoff run --only bench` at `e222fdb`, figure `bench_block_cycles`, at both levels (the top's bench) |
| block period at 300 cycles of read latency | at most 7,000 cycles | 6,554 | `signoff --only bench` at `4103f3d`, `bench_min_block_cycles` |
| testbench | all runs pass | 16 of 16 items at the top, 6 of 6 at the tile (in place and at its own ports) | `signoff run --only lock,design,bench,coverage,mutants` at `e222fdb`; the top's again at `542734b` (same figures) |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.1%; tile 100% / 100% (own bench alone 97.3% / 91.6%, tile run 38) | same runs |
| mutants caught at the top, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `signoff run --only ... mutants` at `ec8c522` and `542734b` (CI's command on a clean clone; `e222fdb`: 17 of 20) |
| mutants caught, all / control | 26 of 30 / 14 of 20 | tile 27 / 18 (own bench alone 25 / 15, tile run 38) | same runs |
| cells at synthesis, tile | at most 78,000 (1.5 x 52,000) | 69,796 | tile run 38, `size` |
| cells at synthesis, top's own logic | at most 51,000 (1.5 x 34,000) | 77,128, **fails** (82,853 cells by Yosys's count) | `signoff run` on run 45 at `cd047c5`, `size` |
| tile utilization | 56% | 55.9% placed; 58.8% routed (own floorplan check) | runs 23, 25 |
| outline | about 1.6:1 at the top | tile 211.086 x 127.98 um, top 523.26 x 327.24 um (1.599:1) | runs 22 to 26 |
| SLVT share | at most 32% of cells | tile 14.3%, top 8.6% | `checks/cell_mix.tcl` on runs 38 and 45 |
| hold buffers | under 8% of cell area, 6% planned | tile 3.70%, top 5.89% | same |
| scan chains | 4 a tile, 21 at the top | 4 a tile, 21 at the top; the top's by clock gate and location; shift simulation of the routed top's netlist passes 21 of 21 | runs 25, 26; `make own-scan` on run 45 |
| routed tile setup / hold | 0 / 0 | +9.6 ps at SS / +3.0 ps at FF, passes in both modes at every corner | `signoff run` on run 38 |
| tile slew, port skew | 160 ps; 48.1 ps | no pin over; 21.9 ps | `signoff run` on run 38 (`electrical`, `clocks`) |
| tile static IR drop | at most 0.5% | 1.78 mV (0.25%) | run 38 |
| tile DRC, LVS, routing rules, RTL and netlist | clean, match | pass | run 38 |
| top setup / hold | 0 / 0 | +4.3 ps at func SS / +4.8 ps at FF, pass in both modes at every corner | `signoff run` on run 45 at `cd047c5` |
| top output setup | 0 | passes | same |
| top LVS, structure, gate-level simulation, equivalence | pass | pass | same |
| top RTL against netlist (`rtl`) | match | passes | same |
| top routing, crossings, DRC | clean | routing check, crossings and drc pass (drc on the 350 of 1,749 windows that it reads), the router's own count is 0 | same |
| top slew, port skew | 160 ps; 48.1 ps | 5 pins over at SS, 4 at TT and FF, worst 298.8 ps at `wire20662/A` at SS, **fails**; port skew of `clk` 59.4 ps at func SS (43 of 755 port registers) and 51.5 ps at TT, **fails** | same (`electrical`, `clocks`) |
| top register clock-pin slew (`clocks`) | at most 60 ps at TT | passes, worst flop 48.8 ps | same |
| top static IR drop | at most 2.4% | 14.83 mV, 2.12% on VDD, 11.38 mV, 1.63% on VSS | same |
| clock-net slew | 90 ps (SDC) | tile: 6 pins over, worst 126.8 ps (runs 29 and 38; run 34 on a branch: none over, 81.2 ps); top: 6 over at SS, worst 185.5 ps at `clkbuf_0_hclk/A` (run 45), **fail** | `checks/clock_tree.tcl` |
| flat timing of the die | 0 / 0 | setup +4.3 ps (func SS), hold +3.0 ps (func FF, inside the tiles), tile boundary hold +17.9 ps at FF, pass in both modes at SS and FF | `checks/flat_timing.tcl` on tile 38 and top 45 |
| automotive ECO: setup / hold at 10 ps of hold uncertainty | 0 / 0 | tile (run 49): +5.1 ps at SS / +8.0 ps at FF, pass at every corner in both modes; top (run 48, over tile run 47): +3.4 ps at SS / +3.3 ps at FF, pass at every corner in both modes | `signoff run signoff/ofe_tile_eco.toml` on tile run 49 at `5d533ad`; `signoff run signoff/ofe_top_eco.toml` on top run 48 at `d3e42ba` |
| automotive ECO: data-net slew | 120 ps | tile: no data pin over; the frozen tree's SRAM clock pin `g_coef_bank[0].u_coef.u_ram/clk` at 126.6 ps at SS, 123.3 at TT, 121.5 at FF, **fails**; top: 10 pins over at SS, 5 at TT, 4 at FF, worst 283.8 ps at `wire20675/A` (scan chain 17), **fails** | same (`electrical`) |
| automotive ECO: standard cells added or resized | at most 3% of each level's | tile: 1.09% by the check's count (855 of 81,383 by the script's); top: 1.49% by the check's count (1,523 of 111,205 by the script's) | same (`eco_cells_changed`) |
| automotive ECO: frozen function, clock tree, ports, pins, outline, power grid (M7 at the tile, M8 and M9 at the top) | unchanged | tile: passes (`frozen`, `equiv`, `rtl`); top: passes (`frozen`, `equiv`, `rtl`) | same |
| automotive ECO: SLVT share, hold-buffer area | at most 32%; under 8% | tile: 14.2%, 3.76%; top: 8.6%, 5.85% | `checks/cell_mix.tcl` on tile run 49 (and `make own-checks-eco` at `9d34c3b` on its rebuild) and top run 48 |
| automotive ECO: flat timing of the die, setup / hold at 10 ps of hold uncertainty, across the tile boundary too | 0 / 0 | **not run**: no routed top ECO database exists; the hold across the tile boundary at 10 ps is unmeasured | `make own-flat REVISION=eco` (pending `own:ofe_top_eco:flat_timing`) |
| automotive ECO: clock-net slew | 90 ps (SDC) | tile: 7 pins over at SS, 1 at FF, worst 126.6 ps at `g_coef_bank[0].u_coef.u_ram/clk`, **fails**; top: **not run** (the frozen tree is the base's, which fails: see clock-net slew above) | `make own-checks-eco` at `9d34c3b` on tile run 49 rebuilt (pending `own:ofe_tile_eco:clock_tree`, `own:ofe_top_eco:clock_tree`) |
| automotive ECO: scan shift of the ECO netlists | every chain shifts | tile: 4 of 4 chains, every flop in order; top: **not run** | same (pending `own:ofe_top_eco:scan_shift`) |
| automotive ECO: floorplan targets on the routed databases | as the base's | tile: 59.8% routed utilization against 56%, **fails**, the rest passes; top: **not run** | same (pending `own:ofe_tile_eco:floorplan`, `own:ofe_top_eco:floorplan`) |

## Open items

- Top slew (run 45, and run 48 at 120 ps): four pins over 160 ps (worst 298.8 ps at
  `wire20662/A`) lie on scan chains 16, 17 and 20, whose registers are in the south strip
  while their ports are at the channel mouth on the west edge (`flow/scripts/ofe_top.pins.tcl`
  puts every scan pin there). Each such net runs 130 um on M3 in the 0.54 um gap between the
  die's west edge and tile 2, where no row takes a repeater. The mend is in the base: the
  scan ports of the top's own chains beside the south strip (or those chains' wires on M5
  to M7). The fifth pin, `clkbuf_0_hclk/A` (185.5 ps), is the `hclk` port's net to its
  tree's root buffer at x 140.8 um; the top's clock nets break the SDC's 90 ps at 6 pins at
  SS (own clock tree check), worst that pin; the other five were not looked up.
- Automotive-grade ECO: the frozen clock tree keeps the tile's SRAM clock pin over 120 ps
  (126.6 ps at SS) and, at the top, the `hclk` port and its root buffer (156.3 and 185.6 ps
  in run 48); the top's scan-chain nets (up to 283.8 ps) are wire-bound in the base's pin
  plan; these need the base mended first. Run 48's other five (`wire13382/A` 124.1 ps and
  four at 120.2 to 120.4 ps) would not come under the limit with the second slew repair
  either (record "The second slew repair judged on run 48"), which is why the top's ECO has
  none. The top's ECO over the tile's run 49 is not built to its end (Status), and no
  routed top ECO database exists, so flat timing at 10 ps of hold uncertainty, the clock
  tree check and the shift simulation have never run on the top's ECO (Status).
- Tile clock-net slew: six pins over the SDC's 90 ps (own clock tree check), worst an SRAM
  clock fed 180 um from its tree net. Tile run 34 (record "SRAM clock repeaters and the
  90 ps clock-net limit (run 33)", from a branch that is in the record only) put repeaters
  between each SRAM's tap and pin and met the limit (81.2 ps), but its eco route left 13 pins
  over the 160 ps slew limit (up to 216 ps), so the tile's build stays at run 29's flow,
  which run 38 repeats. The tile's margins are thin (setup 9.6 ps, hold 3.0 ps at FF).
- Repeatability: the tile's builds repeat figure for figure at eight threads, the top's do
  not. Three builds of the same top flow (runs 43, 45 and 51) agree up to the hold stage
  and read +18.5, +18.8 and +16.5 ps hold at global route before its repair, on the same
  placement; from there their repairs and routes differ (run 51's eco stage put in 4,192
  hold buffers, run 45's 2,698), and run 51 ends with +3.1 ps setup against run 45's +4.3
  ps. The cause in the global route was not looked for, so a rebuild of the top gives a
  layout of its own, which needs its own sign-off run (record "Run 51: run 45's flow again
  from synthesis, on another machine").
- Top timing (run 45): thin margins, setup +4.3 ps at SS and hold +4.8 ps at FF in the
  flow's final report. The fix stage repairs on the eco route's extraction and then routes
  every signal net again, since routing only the changed nets stopped on DRT-1231 at
  untouched pins in every try (record "Run 42's fix stage again"), so its repair is judged
  on wires that the route then changes; nothing bounds that change.
- Own checks on run 45 (record "Top run 45" in `runs/own_checks.rst`): flat timing of the
  whole die, the scan shift simulation (21 of 21 chains), the cell mix, the supply split and
  the four-state run pass; the clock tree check fails as above, and the floorplan check
  finds 104 pin faults (the top's supply pins have shapes on M8 as well as M9) and 340 of
  1,654 link cells outside their strips. The tile's Liberty model leaves the derates out of
  its hold constraints (173.1 ps at `ld_coef[0]` at FF against 197.4 ps in the tile's own
  check); the fix stage repairs hold at the tiles' inputs to 20 ps more for it. The tile's
  routed utilization is 59.4% against 56% (run 29).
- Size: the top's own logic is 77,128 cells by the size check on run 45 against 51,000.
  The rest of the gap needs fewer or narrower products in the warp unit, which the numerics
  would have to allow (about 9,000 cells from the candidates in the record "Warp unit size
  at unchanged outputs"). The sign-off limits plan 52,000 cells a tile and 34,000 at the
  top, twice the requirements' estimates of 26,000 and 17,000, and against 1.5 times 26,000
  the tile's 69,796 would fail as well.
- Build time: from the detailed route on, the top's stages need 34 to 41 GB each and run one
  at a time, about 5 hours from synthesis to the final stage and 1 h 50 min for its ECO; the
  tile's route stages (23 to 27 GB) cannot run beside them (`doc/flow.rst`, "Run time and
  memory").
- At a release only the design's own testbench counts, and the top-level testbench alone
  reaches 97.3% of the tile's lines, 91.6% of its branches and catches 25 of its 30 mutants
  (15 of 20 control mutants; it cannot set a nonzero weight outside a block).
- Pin plan: the AHB-Lite, interrupt, `hclk` and `hresetn` pins are beside the south strip,
  not at the channel mouth as the first floorplan had them, and the floorplan document says
  so. Nothing holds the register file to the spine or the south strip.
- `flow/scripts/ofe_top.checks.tcl` repeats the link-strip arithmetic of
  `flow/scripts/ofe_top.place.tcl`, which is an input of the top's placement stage. Likewise
  the legalization in `flow/scripts/repair_procs.tcl` repeats that of `flow/scripts/eco.tcl`,
  which is an input of the tile's eco stage and is left unchanged until the tile's eco stage
  has run again on this build, and `flow/scripts/fix.tcl` and `flow/scripts/automotive.tcl`
  each call the shared rip-up steps in the same short sequence.
- An earlier probe of the testbench found 15 warp stall cycles in the low-gradient case at
  read latency 0. With the AXI master's flow-in queue the top's unit test at latency 0 shows
  none, but the old cause was not found.

`signoff/pending` lists every sign-off item that is known to fail, with its figure. Its
rows keyed `own:<design>:<check>` list the project's own checks that fail or have not run
on the ECO revision.

## Running it

The test command, which CI runs on a clean clone:

    make -j 3 ci

It runs the reference model's checks, the four-state Icarus check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile through global placement with
its floorplan and scan check, and `signoff run --early` on the placed tile and the top's
netlist.

Other targets: `make tile` builds the tile to GDS and its views, `make release-views` copies
those views to `views/ofe_tile`, `make check-views` fails if the tile's build gives other
views than the released ones, `make automotive` builds the tile's automotive-grade ECO
revision in `build/ofe_tile_eco` from the tile's base build, `make automotive-top` builds the
top's on the tile's ECO revision, `make top` builds the top to GDS on the released views
(and the tile's GDS) with its bumps' feed points, `make <stage> DESIGN=<design>` stops at a
stage (the stages are listed in `doc/flow.rst`), `make signoff` builds and judges both
revisions of both levels: the base (`make tile` and `make top`, then `make check-views`, the
sign-off command on the tile and then the top, and the project's own checks, `make
own-checks`) and then the ECO revision (`make signoff-eco`: `make automotive-top`, the
sign-off command on `signoff/ofe_tile_eco.toml` and then `signoff/ofe_top_eco.toml`, and
`make own-checks-eco`, the own checks that judge a routed database run on the ECO's, with
flat timing under the ECO's SDC); every part runs, and the target fails at the end if one
failed; `make pictures` draws the layout pictures, `make pin_plan` and `make bumps` write the tile's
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
