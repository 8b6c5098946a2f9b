Tile clock tree: SRAM clocks, leaf slew and balance
===================================================

The tile's tree had two faults of its own making. The tree builder put the eight SRAM clock
pins and the lane clock gate on one macro tree, balanced the ungated registers against the
SRAMs' late arrivals and strung 35 delay buffers into the trunk for it (nine BUFx12 in series
ahead of the ungated registers alone). The ungated registers, which hold nearly every port
register, so came out 51 ps after the lanes' gated registers, and the SRAMs anywhere from
107 ps early to 45 ps late against the registers that launch into them. With the SRAM pins
disconnected during clock_tree_synthesis, as the closing notes advise, the builder balances
the clock gate against the ungated registers alone. It then adds 5 delay buffers instead of
35, and insertion falls by about 35 ps.

The leaf slew came from the obstruction handling. Four level-5 buffers of the lane tree had
been parked on the east side of bank columns 1 and 2 (x = 105.6 um), about 80 um from the
clusters that they drive at x = 25 to 42 um, and their leaf buffers' inputs saw 124 to 151 ps:

.. code-block:: text

    clkbuf_leaf_11_g_lane[0].u_black.clk/A  BUFx8  27.0 45.2  slew 138.2
    clkbuf_5_0__f_g_lane[0].u_black.clk/Y   BUFx12 105.6 16.9

After the tree, every tree net whose loads see more than 75 ps is now repaired: a driver more
than 15 um from the median of its loads is moved there, and one already among its loads is
cloned, each copy driving half the loads from the same parent, so the branch keeps its depth.
In the tile this moved those four buffers and cloned two ungated-tree buffers (three clones in
all). The lane tree's spread fell from 78 to 38 ps.

Each SRAM clock pin is then hung on the ungated tree through a BUFx12 tap beside the nearest
tree buffer whose input net is early enough. The tap is chosen by estimate (20 ps for the tap,
0.3 ps a micron of wire), and BUFx4 delay buffers at the pin then bring the pin up to
sram_clock_lead (40 ps) ahead of the registers' mean. A first version (t2) let the
tap climb the trunk while the pin was late. That hung long stubs on trunk nets, made the
ungated registers 54 ps late again and gave one SRAM pin a 541 ps slew, so t3 takes the
nearest early tap and does not climb.

Figures are from our own reports on the cts checkpoint with placement parasitics at SS (M5
clock wire RC). Arrivals are the mean of early and late (5% derates), as sign-off's mean takes
them. The baseline is run 15's cts and hold checkpoints, which trial t0 reproduced on the same
scan checkpoint (wns 2.9 ps, hold -165.5 ps).

.. list-table::
   :header-rows: 1

   * - figure (SS, estimated parasitics)
     - baseline
     - t2
     - t3
   * - register arrival min / mean / max (ps)
     - 421 / 452 / 541
     - 392 / 419 / 493
     - 397 / 419 / 458
   * - spread over all registers (ps)
     - 120
     - 101
     - 62
   * - gated lane registers, mean and spread (ps)
     - 446, 74
     - 413, 38
     - 417, 38
   * - ungated registers, mean and spread (ps)
     - 498, 61
     - 466, 54
     - 432, 54
   * - port registers, worst distance from mean (ps)
     - 88.4
     - 74.1
     - 39.9
   * - port registers over 48.1 ps (of 313)
     - 161
     - 272
     - 0
   * - SRAM lead over its launching registers (ps)
     - -45 to 107
     - 59 to 105
     - 26 to 63
   * - clock-net input pins over 90 ps
     - 65 (worst 138)
     - 4 (worst 541)
     - 3 (worst 149)
   * - clkbuf tree buffers (delay buffers, taps aside)
     - 432
     - 434
     - 434
   * - cts: wns / tns / hold (ps)
     - 2.9 / 0 / -165.5
     - 5.1 / 0 / -141.5
     - 5.1 / 0 / -102.2
   * - hold: endpoints to repair
     - 1,704
     - 1,050
     - 1,164
   * - hold: buffers inserted, area added
     - 5,532, +2.1%
     - 2,687, +1.0%
     - 2,123, +0.8%
   * - hold: wns / tns / hold (ps)
     - -24.8 / -62.0 / 9.4
     - 5.1 / 0 / 7.4
     - 5.1 / 0 / 8.7


t3 is the flow now (flow/scripts/cts.tcl, flow/scripts/backend.tcl and the clock-tree
settings of both levels). The trials ran on run 15's scan checkpoint, outside the
repository. The flow then adds the gated-branch balance of ``clock_balance.tcl`` after the
leaf repair and ahead of the SRAM taps, which the trials did not have.

Still open in t3:
- Three clock-net pins stay over 90 ps at SS. The worst is g_coef_bank[3]'s clk pin at 149 ps,
  whose tap got no delay buffer and so drives the whole wire from the tree to the pin, and the
  other two are a tap's and a delay buffer's input. A tap should stand nearer the pin when its
  wire is long.
- The tap estimate runs late, so four SRAMs lead their launching registers by only 26 to 40 ps,
  and bank 0's coefficient SRAM leads by 63 ps.
- The ungated registers arrive 15 ps after the lane registers. They have 54 ps of spread, which
  leaves the port registers 8 ps inside the 48.1 ps limit on estimated parasitics.

Not checked: sign-off was not run on any trial, since its clocks, slack and electrical checks
need the routed and extracted tile, so port skew and slew here are our estimates only. Nothing
went past the hold stage (no global route, detailed route or extraction). Clock-pin slew at TT
(the 60 ps limit) was not measured. Hold was repaired and judged only by hold.tcl's SS and FF
scenes. The top was not run with the new settings, although its cts.tcl carries the same values
and hangs its fakeram7_256x32 pins the same way (the tiles stay on the tree builder's macro tree
there). No setting was swept. Automatic clustering (t1b, no cluster size or diameter given)
left 150 leaf inputs over 90 ps and was dropped.

SRAM clock repeaters and the 90 ps clock-net limit (run 33)
----------------------------------------------------------

Run 29 met sign-off but not the SDC's 90 ps limit on clock nets, which sign-off's STA does
not check (see the project's clock tree check): six pins at SS, worst 126.8 ps at
``g_coef_bank[0].u_coef.u_ram/clk``, whose tap stood 180 um from the pin, and five tree pins
at 91.2 to 95.5 ps. Run 31 rebuffered those nets in the eco stage and broke setup, so run 33
changes the clock stage instead, from the scan stage of run 29's build (the scan stage
changed too, by the ``scan_in`` port buffers):

- ``repeat_clock_wire`` (``flow/scripts/backend.tcl``) puts a repeater (``BUFx8``) beside
  each SRAM clock pin, which loads 25 fF, and more along the straight line from the tap,
  clear of macros, so that no stretch exceeds ``sram_tap_reach`` (60 um). The tap is chosen
  with 20 ps counted for each repeater, and the delay chain goes in ahead of the last
  repeater, which keeps driving the pin. The top's settings set no reach, so the top is
  unchanged.
- The tree's repair target (``clock_slew_target``) is 60 ps instead of 75.
- The eco stage sizes the drivers of routed clock nets over 85 ps instead of 140.

Figures of the scratch script that lists clock pins over a slew (global-route or placement
parasitics, outside the repository) and of the project's clock tree check on the routed
databases:

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 33
   * - SRAM clock pins after the tree, placement estimate (M5 RC), SS
     - not printed by run 29's stage
     - 35.1 to 35.8 ps, 1 to 3 repeaters each
   * - SRAM clock arrival after the tree, target 398.8 ps
     - 388.2 to 463.3 ps
     - 400.5 to 426.5 ps
   * - clock pins over 70 ps on global-route parasitics, SS
     - 24, worst 209.5 ps at ``g_coef_bank[0]``'s clk
     - 9, worst 173.6 ps at ``clkbuf_5_1__f_g_lane[0].u_black.clk/A``
   * - eco: clock drivers sized
     - 0
     - 4 (two lane-tree level-4 buffers to ``BUFx24``, a trunk clone and an SRAM tap to ``BUFx16f``)
   * - routed clock pins over 90 ps (own check), SS / FF
     - 6, worst 126.8 ps / 1, worst 121.7 ps
     - 0, worst 81.9 ps / 0, worst 75.2 ps
   * - eco stage's own figures before the route: setup / hold at FF
     - not kept
     - +5.2 / +12.0 ps
   * - final stage: setup at SS / hold at FF
     - +9.6 / +3.0 ps
     - -1.1 ps (``u_black.product_5`` to ``half_6``) / -0.4 ps (``bank_wdata_q[0][0]``)

A first version of the repeaters (trial A, in the same build folder, not kept) spaced them
along the wire but put none at the pin: after the tree, two SRAM pins still read 97.9 and
100.2 ps on placement estimates, since 60 um of wire into a 25 fF pin is itself too slow.

Global-route parasitics read the lane tree's level-4 nets about 1.8 times their routed slew,
so the nine pins over 70 ps there came out at 81.9 ps at most when routed. The clock-net
limit is met. The full route after the eco repair took 6.3 ps of setup and 12.4 ps of hold,
about what it took in run 29, but from smaller margins, so run 33 misses by 1.1 and 0.4 ps.
The lane tree's level-4 buffers still stand on the west side of the middle bank column, 60 to
80 um from the level-5 buffers that they drive, as in run 15's tree; sizing took 7 to 8 ps off
their nets.

Run 34: higher eco margins and the Vt-swap trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 34 took run 33's build (branch ``tile-clock``) from its eco stage again, with the repair
aiming at 12 ps of setup and 20 ps of hold, since run 33's full route after the repair had
taken 6.3 and 12.4 ps. The repair reached only +1.1 ps of setup (its own figure, from -46.1
ps before), and hold +20.0 ps; after the route the final stage read -10.4 ps of setup (three
endpoints, all ``u_red.product_5`` in lane 0) and +1.3 ps of hold at FF. On the worst path a
hold buffer of the repair (``hold14884``, ``BUFx2`` RVT, 39.8 ps) stands in line ahead of the
launch flop's fanout, and the capture flop's clock is 80 ps earlier than the launch's.

The new trim step (``trim.tcl``, run after the final stage on its database and SPEF) swapped
five cells to SLVT: ``_093830_`` (OR2), ``hold14884``, ``_086200_`` (AO21), ``_086079_`` (INV)
and ``_093986_`` (AO21). Setup rose to +4.4 ps, hold stayed at +1.3 ps. On tile run 29's final
database the same step swaps nothing (setup +9.6 ps is above its 3 ps margin).

The own clock-tree check passes on run 34: 81.2 ps at SS and 74.6 ps at FF at most, against
90 ps, at ``clkbuf_leaf_17_clk_regs/A``. The sign-off command, run with ``--record`` in the
branch's worktree, ended OPEN:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst g_lane[0].u_red.product_5[0][181]$_DFF_P_/SE 0.2162 ns (at most 0.16)
         fail slew/func/TT: 9 pins over
         fail slew/func/FF: 7 pins over
   PASS  slack        36 of 36 items passed
   figures: ... setup_slack_ns=0.004361 hold_slack_ns=0.001334 ...
   SIGNOFF OPEN ofe_tile (not signed off): 27 passed; open: electrical

The slew misses were already in the final stage's own report (``final.drv.rpt``, 13 pins):
seven ``SE`` pins of lane 0's ``product_5`` flops at 210 to 216 ps, two gate inputs at 191 ps
and three ``D`` pins. The eco stage's slew repair runs before its hold repair and its full
route, and nothing mends slew after them. Tile run 29 therefore stays the tile's build; the
clock repeaters wait for an eco stage that repairs slew again after the hold buffers.

