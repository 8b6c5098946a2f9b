Automotive-grade ECO revision
=============================

The revision raises the hold uncertainty to 10 ps at SS and FF and holds data nets to
120 ps, with at most 3% of a level's standard cells added or resized, on the base routed
database with its function, macro and tile places, clock tree and power grid frozen. Its
script is ``flow/scripts/automotive.tcl`` (``make automotive`` for the tile, ``make
automotive-top`` for the top), its SDC the mode's followed by ``flow/sdc/<level>.eco.sdc``,
its sign-off configurations ``signoff/ofe_tile_eco.toml`` and ``signoff/ofe_top_eco.toml``.

Tile, run 44: the script on the base final database
---------------------------------------------------

Start: ``build/ofe_tile/final.odb`` and ``final.spef`` of the tile's base build, which
repeats run 38 (record "Tile rebuilt for run 43" in the top's placement records). Eight
threads, commit ``46aad4c``'s scripts. The repair ran on two machines, each on its own base
build of the tile (both repeat run 38's figures), with the same figures below; the route
ran to its end on the second. The stage's own timing, setup at SS
and hold at FF, before the repair on the base extraction and after it on estimates for the
new nets:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - cells
     - pins over 120 ps
   * - start, under the revision's SDC
     - +9.6
     - -2.0
     - 81,383 standard cells (197,280 with fill)
     - 1,214 (worst ``g_coef_bank[0].u_coef.wdata[37]$_DFF_P_/D``, 157.2 ps)
   * - after the repair
     - +8.0
     - +3.8
     - 81,825
     - 3 (below)

The repair: ``repair_design`` at a 15% margin found 446 slew violations, resized 225 cells
and put 430 buffers in 297 nets; the hold repair to 3 ps found 4 endpoints and put in 4
buffers; the Vt-swap setup repair found no setup violation. No new cell is on a clock net
and no resized cell drives one. Cells added or resized: 659 of the 2,441 that 3% allows
(0.81%), with 2,332 more cells reconnected to the new nets. After legalization of the new
and resized cells, 1,302 nets lost their wires for the route.

Three pins stay over 120 ps on the estimates: ``g_coef_bank[0].u_coef.u_ram/clk`` at
126.8 ps, an SRAM clock pin, which the frozen clock tree keeps (it is one of the six pins
over the base SDC's 90 ps clock-net limit, tile 'tool:' row); ``wire8310/A`` and
``g_lane[0].u_red.difference_7[1][11]$_DFF_P_/D`` at 123.9 ps, which the repair's 15% margin
did not reach on its estimates.

Its route, on a new machine with nothing else running, ended with no violation: the changed
nets alone, in one session with no access round or retry, 5,888, 542, 404, 8 and 0
violations by pass, 23.0 GB at its peak (two earlier sessions of it, beside the top's eco
route, had been ended by the out-of-memory killer and by hand). The whole ``make
automotive``, the tile's final stage, trim and stream included, took 30 minutes (commit
``50ceb06``, whose scripts are ``46aad4c``'s). On the route's extraction the final stage
read setup +3.1 ps at SS and hold -0.8 ps at FF (``g_lane[0].u_black.own_8[28]`` to
``own_9[28]``, one inverter between them and no hold buffer). The trim swapped five drivers
to SLVT for slew, one of them ``sram_clock_tap_0``, the clock tree's tap to the SRAM clock
pin ``g_coef_bank[0].u_coef.u_ram/clk`` (126.6 to 124.8 ps), and left six pins over 120 ps
at SS: that SRAM clock pin and five data pins at 120.1 to 123.6 ps, none of them over the
limit on the repair's estimates (``_118855_/A`` and ``red_view[783]``'s scan input, both on
the ``QN`` net of ``g_lane[0].u_black.own_8[23]``, an SDFHx2, and ``_065345_/A``,
``wire14965/A``, ``own_8[23]/QN``).

The sign-off command ran on it (``signoff run signoff/ofe_tile_eco.toml -j 3``, beside the
top's detailed route at first) and was stopped by hand in its drc check, once the causes
below were known, since the database was to be built again. Of the checks that had ended,
lock, placement, size, structure, grid, design, equiv, lvs, bench, crossings, parasitics,
corners, macros, exceptions, constrained, clocks and sdc passed; three failed, each under
its pending row:

.. code-block:: text

   OPEN  frozen       5 of 6 items passed
         fail clock_tree: 1 changes: sram_clock_tap_0 (was BUFx24_ASAP7_75t_L ... is BUFx24_ASAP7_75t_SL ...)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst g_coef_bank[0].u_coef.u_ram/clk 0.1248 ns (at most 0.12), _118855_/A 0.1236 ns
         fail slew/func/TT: 1 pins over; worst g_coef_bank[0].u_coef.u_ram/clk 0.1221 ns (at most 0.12)
         fail slew/func/FF: 1 pins over; worst g_coef_bank[0].u_coef.u_ram/clk 0.1208 ns (at most 0.12)
         (shift mode the same)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.000751 ns, g_lane[0].u_black.own_8[28]$_DFF_P_/QN to g_lane[0].u_black.own_9[28]$_DFF_P_/D; 1 of 18147 endpoints

Causes and what changed for the next run (run 46, below):

- frozen: the trim, shared with the base, swaps the driver of a net over the slew limit to
  SLVT, clock tree cells included. In the ECO revision the trim now leaves every cell that
  drives a clock net as it is (``KEEP_CLOCK_TREE``, set by the Makefile's automotive rules).
- slack: the hold repair's 3 ps margin over the 10 ps uncertainty read +3.8 ps on estimates
  and -0.8 ps after the route; the margin is now 10 ps.
- electrical, data pins: the repair judged the changed nets on placement estimates at a 15%
  margin; the margin is now 25%.
- electrical, the SRAM clock pin: 126.8 ps at SS on the base revision's tree, which the ECO
  keeps frozen; the base SDC's 90 ps clock-net limit already fails there (the tile's 'tool:'
  row on electrical and the README's clock-net slew row). No ECO within the frozen tree can
  mend it.

Tile, run 46: wider margins
---------------------------

Run 46 is run 44 with the changes above (commit ``2ae942f``): the trim keeps clock-net
drivers, the hold margin is 10 ps and the slew margin 25%. The tile's base final stage ran
again for the trim's change and gave the same figures (+9.6 / +3.0 ps, nothing swapped), and
``make check-views`` passed. The repair found 1,124 slew violations, resized 556 cells and put
1,095 buffers in 674 nets, added 124 hold buffers and swapped 6 cells' Vt for setup: 1,777 of
the 2,441 cells that 3% allows (+5.2 ps setup and +9.1 ps hold at FF on its estimates), and
3,641 nets lost their wires. The route of those nets ended with no violation (12,953, 941,
742, 47 and 0 by pass), but the final stage read setup -63.0 ps at SS and hold -28.6 ps at
FF, and the trim, with 21 Vt swaps for setup and 47 for slew, left -36.0 ps and -28.6 ps and
111 pins over 120 ps (up to 289.9 ps at ``wire14908/A``).

The hold miss is ``g_lane[0].u_red.own_5[23]`` into ``ul_data[124]``'s scan input, whose
clock arrives at 295.0 ps at FF against 214.0 ps at the launching register: the clock pins of
``ul_data[122]`` to ``[124]`` and ``bank_wdata_q[3][0]``, ``[1]`` and ``[3]`` read 128.4 to
128.6 ps, so their clock net changed. The script takes the wires off every net of a resized
cell, a resized register's clock net included, and the route then takes such a net its own
way; which resized register's net this was was not looked up before the build folder was
reused, but run 47, which keeps every register's master, has no such miss. The setup and
slew misses are on nets of new buffers that the route made longer than their estimates (the
worst setup path runs through ``wire14784``, a BUFx3 driving 31.6 fF). Run 46 was not
signed off.

What changed for run 47: registers and clock gates keep their masters in the repairs, so
no clock net loses its wires, and the slew margin is 15% again; the hold margin stays at
10 ps and the trim keeps clock-net drivers. A first form put a dont-touch on every cell with a
pin on a clock net; the slew repair then stopped at once (RSZ-3006: no buffer may go before
a dont-touch cell's pin, ``product_5[1][184]``'s D). The script now bars the cell families of
the clock pins' cells (SDFH, ICG and CKINVDC on the tile) from the repairs' choices instead,
and fails if a new or resized cell is on a clock net.

Tile, run 47: registers and clock gates kept
--------------------------------------------

Run 47 is ``make automotive`` at commit ``4ca279a`` on the same base: register and
clock-gate families (SDFH, ICG and CKINVDC on the tile) barred from the repairs, slew margin
15%, hold margin 10 ps, the trim keeping clock-net drivers. The repair found 446 slew
violations, resized 152 cells and put 555 buffers in 360 nets, and added 137 hold buffers:
844 of the 2,441 cells that 3% allows (+8.9 ps setup and +10.0 ps hold at FF on its
estimates; three pins over 120 ps on them, the SRAM clock pin among them). 1,416 nets lost
their wires; their route ended with no violation (5,269, 454, 385, 13 and 0 by pass, 22.9 GB
at its peak), and the whole stage took 27 minutes. The final stage read +5.1 ps setup at SS
and +8.0 ps hold at FF with 14 pins over 120 ps; the trim swapped 10 drivers to SLVT for slew
and none for setup or hold, and left 4 pins over.

The sign-off command on it (``signoff run signoff/ofe_tile_eco.toml -j 6 --record``, with the
pending rows of run 44 still in place): ``SIGNOFF FAIL ofe_tile_eco (not signed off): 25
passed; failed: frozen, slack, goals; open: electrical``. frozen, slack and goals failed only
on their pending rows ("nothing fails under the pending row ...: remove the row"), which are
now removed: the clock tree, logic, ports, pins, outline and M7 are as in the base; setup
+5.1 ps and hold +8.0 ps (0.005081 and 0.007963 ns) pass at every corner in both modes; the
ECO changed 1.09% of the start's standard cells by the check's count (``eco_cells_changed``
0.010918). lvs, drc, equiv, rtl, gatesim, bench, coverage, mutants, ir, power and the rest
passed. Run again after the rows' removal, with ``--only frozen,slack,goals,electrical`` in a
folder of its own, frozen (6 of 6) and slack (36 of 36) pass and electrical stays open; goals
errs there, since its figures (``placed_cells``, ``bench_block_cycles``) come from checks
that the partial run leaves out. electrical stays open on its row: at SS ``wire14839/A`` 139.4 ps,
``g_lane[0].u_red.half_6[1][56]$_DFF_P_/D`` 138.8 ps, ``wire14965/A`` 129.8 ps and the SRAM
clock pin ``g_coef_bank[0].u_coef.u_ram/clk`` 126.6 ps; at FF the second and the fourth.
The three data pins are on nets that drive or are driven by the repair's new buffers in the
tile's south-west corner (x 16 to 35 um, y 5 to 10 um), with 21 to 25 fF of routed wire for
pins 10 to 21 um apart: the route went round whatever crowds that corner, which placement
estimates do not see (probe of the final database; what blocks the direct way was not looked
at). The project's cell-mix check on it (``checks/cell_mix.tcl`` with
``ODB=build/ofe_tile_eco/final.odb``) passes: SLVT 14.2% of cells, hold buffers 3.76% of
cell area (137 more than the base's 5,427).

A second repair on the route's own extraction, with a route of its nets, is run 49 (below).

Tile, rebuilt at cd047c5
------------------------

``automotive.tcl`` changed for the top (a whole route keeps the clock nets' wires), which
makes the tile's stage run again; the tile routes only its changed nets, so the change does
not touch it. ``make automotive`` at commit ``cd047c5`` from the same base build gave
``final.def``, ``final.v``, ``final.gds``, ``fix.odb`` and ``final.odb`` with the same
SHA-256 sums as run 47. The sign-off command on it (``signoff run signoff/ofe_tile_eco.toml
-j 14 --record`` at commit ``83f65dc``, 15 min alone on the machine), now without the rows
that run 47's run failed on: ``SIGNOFF OPEN ofe_tile_eco (not signed off): 28 passed; open:
electrical``, with run 47's figures (setup +5.1 ps, hold +8.0 ps, ``eco_cells_changed``
0.010918) and its four pins over 120 ps at SS.

Tile, run 49: a second slew repair on the route's extraction
------------------------------------------------------------

Run 49 is ``make automotive`` with ``flow/scripts/automotive_slew.tcl`` (commit ``cd66592``)
between the route and the final stage, on run 47's ``fix.odb`` (its first stage did not run
again: its inputs are unchanged). Eight threads, alone on the machine but for a probe of the
top (below). The route's result was extracted in a session of its own (30 s); on that
extraction, under the revision's SDC, it read +5.1 ps setup at SS and +8.0 ps hold at FF,
with 19 pins over 114 ps (the 120 ps limit less the stage's 5% margin) and 14 over 120 ps,
worst ``wire14839/A`` 167.5 ps. Each pin's driver took the weakest cell of its family and Vt
flavour that brought every pin of its net under 114 ps on the extracted wire, or else the one
with the lowest slew, with no new pin over the limit and hold at FF kept:

.. list-table::
   :header-rows: 1

   * - driver
     - from, to
     - worst pin of its net
     - slew before, after (ps, SS, on the extraction)
   * - ``place7674``
     - BUFx3 R, BUFx12 R
     - ``wire14839/A`` (the net's worst, 167.5 ps)
     - 167.5, 113.5
   * - ``wire14785``
     - BUFx6f L, BUFx24 L
     - ``g_lane[0].u_red.half_6[1][56]$_DFF_P_/D``
     - 143.5, 124.2
   * - ``place7221``
     - BUFx3 L, BUFx6f L
     - ``wire14965/A``
     - 140.5, 108.4
   * - ``wire14834``
     - BUFx4f L, BUFx6f L
     - ``g_lane[0].u_red.product_5[1][83]$_DFF_P_/D``
     - 125.4, 112.0
   * - ``place7680``
     - BUFx3 R, BUFx4 R
     - ``g_state_bank[1].u_state.u_ram/wd_in[57]``
     - 124.7, 109.0
   * - ``place4229``, ``scan_en_tree1_76``, ``wire13985``, ``wire14783``, ``place4233``,
       ``place7251``
     - one or two sizes up
     - ``wire14797/A``, ``wire8310/A`` and four pins under 120 ps
     - 105.6 to 120.9, 90.0 to 114.0

Left as they were: five pins on nets driven by an XNOR2x2 (118.1 to 130.0 ps), the largest
of its family, and the SRAM clock pin ``g_coef_bank[0].u_coef.u_ram/clk`` (126.6 ps) on the
frozen tree. Hold stayed at +8.0 ps. 11 cells resized, 855 of the 2,441 that 3% allows in
the revision; the resized cells were legalized with every other cell held (largest move
14.8 um), their 22 nets lost their wires and were routed again with no violation (pin access
in its own session, no cell without an access point, 21.5 GB at the route's peak); the stage
took 20 minutes. The final stage read +5.1 ps setup and +8.0 ps hold with four pins over
120 ps (the XNOR2x2 nets at 122.8 to 130.0 ps and the SRAM clock pin); the trim swapped the
two XNOR2x2 drivers to SLVT (122.8 to 86.4 ps and 123.8 to 90.4 ps) and left the SRAM clock
pin alone over the limit. The same stage in a folder of its own beforehand (same script but
a since-removed whole-route option that the tile does not use) gave a ``fix.odb`` with the
same SHA-256 sum.

Tile, run 49 rebuilt from synthesis
-----------------------------------

``make automotive`` and ``make tile`` at commit ``46d3699`` (the Makefile's fix of the top's
slew rule on ``cd66592``) in an empty build folder, eight threads, beside the top's base
stages up to its global route. The base tile's views equal the released ones (``make
check-views`` passes). The ECO's first stage again added or resized 844 cells and routed
1,416 nets with no violation; the second slew repair again found 19 pins over 114 ps,
resized the same 11 drivers (855 of 2,441) and routed their 22 nets with no violation; the
final stage and the trim read +5.1 ps setup and +8.0 ps hold, and ``final.drv.rpt`` lists
only ``g_coef_bank[0].u_coef.u_ram/clk`` (126.63 ps against 120). ``signoff run
signoff/ofe_tile_eco.toml -j 14 --record`` at commit ``5d533ad`` (24 min): ``SIGNOFF OPEN
ofe_tile_eco (not signed off): 28 passed; open: electrical``, the open item that pin at SS,
TT and FF in both modes; every figure it wrote to ``runs/signoff.csv`` equals run 49's
(``eco_cells_changed`` 0.0109434, setup 0.005094 ns, hold 0.007963 ns).

Tile, run 49 rebuilt again at 99c7a88
-------------------------------------

``make automotive`` at commit ``99c7a88`` (the tile's flow of ``46d3699``) in an empty build
folder, eight threads, alone on the machine but for CI's command in its first 16 minutes:
2 h 47 min from synthesis to the tile ECO's GDS. The same figures again: 844 cells added or
resized and 1,416 nets routed by the first repair, 11 drivers resized of 19 pins and 22
nets routed by the second (855 of 2,441), +5.1 ps setup and +8.0 ps hold after the trim.
``signoff run signoff/ofe_tile_eco.toml -j 11 --record`` at commit ``9d34c3b`` (20 min):
``SIGNOFF OPEN ofe_tile_eco (not signed off): 28 passed; open: electrical``, and every
figure it wrote to ``runs/signoff.csv`` equals run 49's. The own checks on this database
are in the record "Automotive-grade ECO revision: tile run 49 rebuilt" of the own checks'
records.

Top, run 48: the script on top run 45's final database
------------------------------------------------------

Start: ``build/ofe_top/final.odb`` and ``final.spef`` of top run 45 (the base layout on the
current RTL), over four copies of the tile's ECO revision (its views written from run 47's
``final.odb``, one corner a session). ``make automotive-top`` at commit ``cd047c5``, eight
threads, alone on the machine for its route (18:30 to 20:20, 1 h 50 min; route session
33.5 GB at its peak). Settings: slew margin 15%, hold margin 10 ps, hold buffers at most 2%,
and every signal net but the clock nets routed again (the route of the changed nets alone
stopped on DRT-1231 at untouched pins in every try of the base's fix stage, run 42).

On the base extraction under the ECO's SDC the start read +4.3 ps setup at SS and -0.2 ps
hold at FF (the base's +4.8 ps less the 5 ps of added uncertainty), with the base's five
pins over 160 ps and a few hundred more over 120 ps (worst ``wire20662/A`` 298.8 ps). The
repair: ``repair_design`` found 869 slew violations, resized 131 cells and put 1,318
buffers in 770 nets; the hold repair found 73 endpoints under its 10 ps margin and put in
72 buffers; the Vt-swap setup repair swapped 2 cells for 5 endpoints. On its estimates:
+5.2 ps setup, +10.0 ps hold. No new or resized cell is on a clock net. Cells added or
resized: 1,523 of the 3,336 that 3% of the start's 111,205 standard cells allows (1.37%),
with 7,538 more reconnected. After legalization of the new and resized cells, 103,510
signal nets lost their wires and the clock nets kept theirs; the route ended with no
violation (25,418, 2,630, 1,605, 62, 5, 4, 4 and 0 by pass, 1 h 28 min).

The final stage on its own extraction read -2.0 ps setup (TNS -2.0 ps) and +3.3 ps hold; the
trim swapped three cells to SLVT for setup (+3.4 ps after it) and eight drivers for slew.
Ten pins stay over 120 ps at SS in the flow's report: the three scan-chain pins of the base
(``wire20675/A`` 283.8 ps, ``wire20662/A`` 219.3 ps, ``wire20871/A`` 158.8 ps), each at
the end of a 130 um M3 wire in the 0.54 um gap between the die's west edge and tile 2,
where no row takes a repeater (record "Run 45: run 43 again on a new machine" in the top's
placement records); the ``hclk`` port (156.3 ps) and its tree's root buffer input
``clkbuf_0_hclk/A`` (185.6 ps), which the frozen clock tree keeps; ``wire13382/A`` 124.1
ps and four pins at 120.2 to 120.4 ps.

The sign-off command on it (``signoff run signoff/ofe_top_eco.toml -j 14 --record`` at
commit ``9684a5b``, alone on the machine, 43 min; a first run beside the base's sign-off
was ended by the kernel's out-of-memory killer): ``SIGNOFF FAIL ofe_top_eco (not signed
off): 27 passed; failed: levels; open: size, clocks, electrical``. frozen passes (the clock
tree, logic, ports, pins, outline, M8 and M9 as in run 45), and slack at every corner in
both modes (setup +3.4 ps at SS, hold +3.3 ps at FF under 10 ps of hold uncertainty); lvs,
drc, rtl, equiv, gatesim, routing, ir and goals (``eco_cells_changed`` 0.014936) pass.
electrical: the ten pins above at SS, five at TT, four at FF. clocks: the ``clk`` port skew
in func mode, 58.1 ps at SS (30 of 755 port registers over 48.1 ps) and 50.9 ps at TT, the
base's (59.4 ps), which the frozen tree keeps. size: the base's 77,128 cells. levels fails
on ``build/signoff/ofe_tile_eco/report.json``, run 47's report, whose verdict was
``SIGNOFF FAIL`` on the pending rows written before the tile's ECO was built and removed
since. The project's cell-mix check on run 48 passes: SLVT 8.6% of 103,760 cells, hold
buffers 5.85% of the cell area (11,498 cells).

Run again alone at commit ``d3e42ba`` (42 min), after the tile's ECO sign-off had been run
again on its rebuild (``SIGNOFF OPEN``, electrical open): ``SIGNOFF OPEN ofe_top_eco (not
signed off): 27 passed; open: size, clocks, electrical, levels``, with the same figures;
levels is open on the tile ECO's report (``OPEN``, listed at the tile's level).

The second slew repair judged on run 48
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/automotive_slew.tcl`` (as in run 49's tile stage) on run 48's ``fix.odb``,
the route's result before the final stage, in a folder of its own with
``AUTOMOTIVE_NO_ROUTE=1`` (six threads, beside the tile's run 49; the extraction took 41 s).
On the extraction it read -2.0 ps setup at SS and +3.3 ps hold at FF, and 87 pins over
114 ps. It resized 13 drivers: nine took pins from 114.1 to 122.9 ps down to 83.5 to
113.9 ps (``place7312`` BUFx2 to BUFx3 L, 120.5 to 86.9 ps; ``place8153`` BUFx5 to BUFx6f L,
122.4 to 107.9 ps; ``place7749`` BUFx10 to BUFx12f L, 122.9 to 113.9 ps), pins that run
48's final report, after the trim, already has under 120 ps; four BUFx24 in place of BUFx16f or BUFx12f gained 3 to
7 ps on wire-bound nets: ``wire20675/A`` 289.7 to 285.6 ps, ``wire20662/A`` 223.8 to
220.7 ps and ``wire20871/A`` 163.0 to 159.3 ps on the scan chains, ``wire13382/A`` 130.5 to
123.2 ps. It left 24 pins: 16 on the scan outputs of four registers of the return queue
(``return_data[327]``, ``[336]``, ``[345]``, ``[368]``, SDFHx1), one on another register's
output, which the ECO does not resize; the ``hclk`` port, ``clkbuf_0_hclk/A`` and
``u_ref1.u_ram/clk`` on the frozen clock network; one driven by tile 2; three driven by the
largest OA21x2 or XNOR2x2. So none of the ten pins over 120 ps in run 48's final report
would come under the limit, and the top's route of every signal net again (1 h 28 min in
run 48) would buy nothing against them: the top's ECO takes no second slew repair (the
Makefile's rule).

Top, run 52: the script on top run 51's final database
------------------------------------------------------

Start: ``build/ofe_top/final.odb`` and ``final.spef`` of top run 51 (the base flow rebuilt
from synthesis, which differs from run 45 from its global route on; record "Run 51: run
45's flow again from synthesis, on another machine" in the top's placement records), over
four copies of the tile's run 49, its views written from run 49's ``final.odb`` one corner a
session. ``make automotive-top`` at commit ``4d8aaed``, eight threads, with the script and
settings of run 48. On the base extraction under the ECO's SDC the start read +3.1 ps setup
at SS and -0.1 ps hold at FF. The repair: ``repair_design`` found 885 slew violations,
resized 124 cells and put 1,349 buffers in 788 nets; the hold repair found 102 endpoints
under its 10 ps margin and put in 106 buffers; the Vt-swap setup repair swapped 7 cells for
12 endpoints. On its estimates: +6.6 ps setup, +10.0 ps hold. Cells added or resized: 1,586
of the 3,339 that 3% of the start's 111,303 standard cells allows (1.42%), with 7,609 more
reconnected; legalization moved the 1,586 cells by at most 50.2 um. The route of every
signal net but the clock nets (103,669) had begun when this record was written; the run has
no route, final database, GDS or sign-off result yet.
