Automotive-grade ECO revision
=============================

The revision raises the hold uncertainty to 10 ps at SS and FF and holds data nets to
120 ps, with at most 3% of a level's standard cells added or resized, on the base routed
database with its function, macro and tile places, clock tree and power grid frozen. Its
script is ``flow/scripts/automotive.tcl`` (``make automotive`` for the tile, ``make
automotive-top`` for the top), its SDC the mode's followed by ``flow/sdc/<level>.eco.sdc``,
its sign-off configurations ``signoff/ofe_tile_eco.toml`` and ``signoff/ofe_top_eco.toml``.

Tile: the script on the base final database, to its route
---------------------------------------------------------

Start: ``build/ofe_tile/final.odb`` and ``final.spef`` of the tile's base build on this
machine, which repeats run 38 (record "Tile rebuilt for run 43" in the top's placement
records). Eight threads, commit ``46aad4c``'s scripts. The stage's own timing, setup at SS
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

The route has not ended. Its first session started beside the top's eco route and was
ended by the kernel's out-of-memory killer at 12.6 GB (its OOM score was raised, so that it,
and not the top's route, would go first); ``make`` failed with ``FLOW-FAIL: fix_route.tcl
route: child killed``. The second ran the same repair (same figures) and its route session
reached 22.9 GB at 80% of its first pass (3,959 violations) after 16 minutes, when it was
ended by hand as the top's eco route started: routing 1,302 nets takes about the memory of
a whole tile route (23.8 GB at the tile's detailed route), so the tile's ECO route and the top's route stages cannot run together on this
machine. The tile's ECO database, its final stage, views and sign-off are not built.

Top
---

Not started: its start is the top's base final database on the current RTL, which is not
built (record "Run 43: the top on the mended RTL" in the top's placement records).
