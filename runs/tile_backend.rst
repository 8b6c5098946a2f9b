Tile from synthesis to GDS
==========================

This record covers runs 13 to 15 of the tile: the synthesis change that closed the lanes'
product sums, setup repair that finishes, the first clock tree and the first full pass to
GDS.

Adders in synthesis (run 13)
----------------------------

The placed tile of run 7 missed setup by 190 ps, and every worst path was a lane's five-input
sum (``rhs_4``) with 26 to 30 cells in series. Yosys maps each carry chain with a
Brent-Kung tree by default, and the generic ABC pass in ``synth -run fine:check`` then
rewrote the sums before the mapping pass saw them. We synthesized the tile five ways and timed
each netlist without wires:

.. list-table::
   :header-rows: 1

   * - carry trees
     - generic ABC pass
     - mapping script
     - cells
     - worst slack (ps)
   * - Brent-Kung
     - yes
     - speed
     - 66,350
     - -91.6
   * - Kogge-Stone
     - yes
     - speed
     - 68,183
     - +84.2
   * - Kogge-Stone
     - no
     - speed
     - 70,828
     - +122.0
   * - Han-Carlson
     - no
     - speed
     - 72,818
     - +108.9
   * - Kogge-Stone
     - no
     - area
     - 79,868
     - +269.8

The third row is the flow's synthesis now. The last one would break the tile's size limit
of 78,000 cells.

Setup repair that finishes (run 13)
-----------------------------------

``repair_timing`` had not finished its first pass in 28 minutes in run 8. Run with
``-verbose`` on the placed tile, the same repair limited to Vt swaps and sizing
(``-sequence vt_swap,sizeup``) closed all 166 violating endpoints in about a minute, and
with pin swaps and buffer removal added it took 72 s. The rebuffering move is what held it.
The placement, clock-tree and route stages now repair with ``unbuffer vt_swap sizeup swap``.

.. code-block:: text

   [INFO RSZ-0051] Resized 123 instances: 27 up, 0 up match, 0 down, 96 VT
   wns max 0.00

Placed with this repair, the tile reached -2.7 ps (TNS -9.2 ps) at SS with ideal clocks,
with 11.0% SLVT cells.

First clock tree (run 14)
-------------------------

The first clock-tree stage took the SRAM clock pins off the net, built the tree and then hung
each SRAM on the input net of the register leaf buffer nearest to it. Only 1,028 flops are
clocked ungated (the lanes' 7,621 sit behind their clock gate), so the nearest leaf was up to
110 um from a coefficient bank, and four SRAMs loaded one mid-level net of the tree:

.. code-block:: text

   379.5         network latency g_coef_bank[3].u_coef.u_ram/clk
           863.4 network latency bank_address_q[0][6]$_DFF_P_/CLK
   483.9 skew

We stopped it. The stage now leaves the SRAMs to the tree builder, which puts them on a
macro tree of its own, and then adds buffers at each SRAM clock pin until it arrives about
40 ps before the registers' mean. In run 15 the registers' mean arrival was 486.7 ps at SS,
and only one SRAM arrived early enough to need a buffer. The other seven arrive 0 to 81 ps
after the mean, since the tree builder had already delayed the macro tree with 35 buffers of
its own, so the SRAMs do not lead the registers as the design review asks (R4).

First pass to GDS (run 15)
--------------------------

Run 15 rebuilt the tile from the floorplan with a buffer tree for ``scan_en`` (8,651 loads)
before the timing-driven placement pass, stitched the four chains of 2,162 flops and went on
through the new stages.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - note
   * - place
     - -3.7
     - -9.6
     - -6.3
     - 76,415
     - ideal clocks
   * - scan
     - -19.8
     - -76.1
     -
     - 76,410
     - each QN also drives the next SI
   * - cts
     - +2.9
     - 0
     - -165.5
     - 76,966
     - propagated clocks, 10 ps setup margin, skew 187 ps at SS
   * - hold
     - -24.8
     - -62.0
     - +9.4
     - 82,498
     - 5,532 hold buffers, 1,704 endpoints at SS and FF
   * - groute
     - -88.4
     - -1,757.9
     - -14.3
     - 82,566
     - global-route parasitics, after repair
   * - droute
     - +43.6
     - 0
     - -46.4
     - 82,566
     - extracted parasitics at SS, 4 router violations left (M4 spacing)
   * - final
     - -50.3
     - -364.6
     - -21.9
     - 78,584
     - fill and decaps, SS and FF on the final SPEF, hold at FF

Global route met no overflow. The detailed router took 35 minutes at 8 threads and 23 GB,
fell from 17,045 violations after its first pass to 4 and stayed there. The final stage's
first run stopped on ``DPL-0050`` (no RVT fillers in the list), and its second found that
SPEF maps the ``scan_en`` tree's buffers and nets, which share their names, to one index, so
that the reader lost 377 nets' pins. Those nets are now renamed in the final stage. Setup read
+43.6 ps at SS on the extraction right after routing and -50.3 ps in the final stage with both
corners loaded and fill in place; we have not yet found what moves it.

The sign-off command on run 15 (19 checks passed):

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.050303 ns; hold/func/FF: -0.021947 ns, 44 endpoints
   FAIL  electrical   slew/func/SS: 529 pins over; port_buffers: rst_n, scan_out[0]
   FAIL  clocks       port_skew/func/SS/clk: 0.091972 ns (at most 0.0481)
   FAIL  ir           drop/VDD: 1.0341 % (at most 0.5)
   FAIL  routing      Corner_Spacing/M3: 4700, Min_Area/M2: 13127
   FAIL  drc          V1.M2.EN.2: 20343, M3.S.6: 1307; stock blocks have none
   FAIL  lvs          gds/wires: 17 wires, vias or pins of the database are missing from the GDS
   FAIL  rtl          1332 of 8703 registers' next states differ from the RTL
   FAIL  sdc          input_delay/shift: scan_in[0] .. [0, 3] ns (max at least 5.5)
   PASS  equiv, gatesim, crossings, structure, placement, grid, power, corners, parasitics,
         bench, coverage, mutants, macros, exceptions, constrained, size, goals

The shift-mode budget of the scan ports was then set to the 55% that the configuration
states for every port, and ``--only sdc`` then passed 22 of 22 items. The project's own checks on the
routed tile: SLVT share 12.1%, hold buffers 5,520 cells and 3.75% of the cell area, clock
insertion 418 to 551 ps at SS with 133 ps of skew at the registers, and the shift
simulation of the routed netlist passed all four chains after two faults of the simulation
itself were fixed (output ports were not roots of its cone, and pinless fill cells had no
model).

Not run on the tile yet: a hold ECO on the routed database, a recorded sign-off run, and flat
timing with the top.


Routing damaged by extraction
-----------------------------

The sign-off reading of run 15 had thousands of routing and DRC markers that the router had
not left. ``drt::check_drc`` on one 10 by 11 um window of the lanes found none on
``droute.odb`` and 10,200 on ``eco.odb``, and the same 10,200 on ``droute.odb`` once
``extract_parasitics`` had run in the session. OpenRCX rewrites each net's wire as it
extracts it: the DEF written after it has fewer, merged paths and none of the router's short
patches.

.. code-block:: text

   before extraction   - _045967_ ... + ROUTED M3 ( 24057 6057 ) ( * 6525 )
                          NEW M2 ( 24057 6525 ) ( 24489 * ) ... NEW M2 ( 22869 5859 ) ( 22905 * )
   after extraction    - _045967_ ... + ROUTED M1 ( 24489 6525 ) VIA12 ( 24057 * ) VIA23 ...

   window markers after extraction: Rect Only 4,697, Min Area 2,173, Short 2,034,
   Metal Spacing 511, EolKeepOut 448, SpacingEndOfLine 210, Corner Spacing 123

The eco and final stages both wrote their databases after extracting. The routed database is
now extracted by ``extract.tcl`` in a session that writes nothing else, the eco stage reads
that SPEF, and the final stage writes its database, DEF and netlist before it extracts.

Run 21 took run 15's ``droute.odb`` through the new final stage and the stream, with the eco
stage left out (its Vt swap crashed in ``swapMaster`` without a global router in the session,
and the eco stage is being rewritten). Its own reading gave -50.3 ps setup at SS and
-21.9 ps hold at FF, the sign-off figures of run 15. The +43.6 ps read after routing in run 15
came from an extraction that annotated no net. ``signoff run --only routing,lvs,drc`` on it:

.. code-block:: text

   PASS  drc          the deck on 60 of 299 windows; 23,977 markers in 14 rules that stock
                      blocks break too, not judged
   PASS  lvs          (the 17 wires missing from the GDS are no longer missing)
   OPEN  routing      rules/Metal_Spacing/M4: 4, g_coef_bank[n].u_coef.rdata[0] and
                      g_state_bank[n].u_state.u_ram at y = 42.600 um

The four markers left are the router's own four: each coefficient bank's lowest M4 pin is
reached along the bank's lower edge, where the state bank below abuts it. The floorplan now
leaves 0.576 um (twelve M4 pitches) between the banks, and the core grows from 467 to 470
rows for it. Timing, electrical, clocks, ir and rtl were not run on run 21; its slack figures
above are the flow's own.

New grid, clock tree and outline (runs 22 and 23)
--------------------------------------------------

Run 22 took the tile from the floorplan with the grid of the record "Tile supply grid and
static IR drop", the clock tree of the record "Tile clock tree", port buffers, the outline at
56% for a placed growth of 1.028 and a 0.576 um gap between the banks (scripts of commit
``cc14071``). It placed at 56.7% and -9.1 ps. Its first global-route repair ended in
``GRT-0116``: the incremental routes of the second repair round overflowed. The rounds now
allow congestion and the repaired placement is then routed again in full. Setup went from
-124.4 ps before repair to -84.3, -23.4 and -23.1 ps over three rounds, and -51.4 ps after
the full route. We stopped run 22 in detailed routing, wrote the tile's views from its global
route checkpoint and built the top on them, and froze its outline (210.006 um) and its pins.

Run 23 is the same flow on the synthesis that maps register arrays first (record "Register
names in the lanes' nibble products"), with the outline and pins of run 22 and the hold
margin at 18 ps (scripts of commit ``e0e235b``). A 30 ps margin had found 11,924 endpoints
and stopped at the 8% buffer budget (``RSZ-0060``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - note
   * - place
     - -4.2
     - -4.2
     - +20.4
     - 74,753
     - 55.9% placed
   * - scan
     - -11.9
     - -20.2
     - +17.2
     - 74,773
     - chains' nets repaired
   * - cts
     - +9.8
     - 0
     - -53.4
     - 75,302
     - no gated branch needed a balance chain
   * - hold
     - +9.8
     - 0
     - +15.7
     - 80,338
     - 5,036 hold buffers, 3,349 endpoints
   * - groute
     - -41.4
     - -567.1
     - +1.4
     - 80,609
     - three repair rounds and a full route, no overflow
   * - droute, on its SPEF
     - -24.7
     - -138.3
     - +3.1 (SS)
     - 80,609
     - 0 router violations, 25 minutes, 23.9 GB
   * - eco, first finish
     - -15.3
     - -68.1
     - +3.1 (SS)
     - 80,609
     - Vt swaps, 2 cells given back their size; 82 nets left open
   * - final
     - -24.7
     - -138.3
     - -22.8 (FF)
     - 80,609
     - eco stage carrying the routed database; before fill; hold at FF

Setup after routing was 26 ps better than the global route's estimate, and 37 ps better than
run 15's. Hold at FF came out at -22.8 ps, on scan paths between neighbouring flops of one
lane (``product_5[1][194]`` to ``[195]``) and at the state banks' data inputs, so the 18 ps
margin before routing did not carry through routing. The final stage counts 510 pins over the
160 ps slew limit, most of them ``SE`` pins: the global-route repair does not free the test
controls from their case analysis as the placement and scan stages do, so the ``scan_en``
tree's routed nets were never repaired.

Run 23 was finished twice. In the first finish the eco stage's Vt swaps reached -15.3 ps and
the final stage -13.8 ps, but sign-off found 82 nets open (routing, lvs and parasitics). All
of them touch one of the 23 swapped cells, and the swapped cells' pin shapes are those of
their old masters, but the nets had lost their wires: in ``eco.odb``, ``net9803`` (a hold
buffer to a swapped flop's ``SI``) has no ``ROUTED`` statement at all. ``repair_timing``
crashes in ``addDirtyNet`` without an incremental global route in the session, and with one
the swaps cost the nets their wires, whether or not the incremental route is ended. The eco
stage now only reports and writes the routed database, and the second finish gave -24.7 ps.
The tile's sign-off run on it (``signoff run --record``) is summarised in the README.

Worst paths of run 23
~~~~~~~~~~~~~~~~~~~~~

Every path that still fails setup in the final stage is in lane 0's reduction, from the
right-hand sums and the inverses into the products (``final.paths.rpt``, SS):

.. code-block:: text

    slack_ps  depth  startpoint -> endpoint
       -24.7     20  g_lane[0].u_red.rhs_4[0][12]$_DFF_P_/QN -> g_lane[0].u_red.product_5[1][270]$_DFF_P_/D
       -22.2     20  g_lane[0].u_red.rhs_4[0][12]$_DFF_P_/QN -> g_lane[0].u_red.product_5[1][268]$_DFF_P_/D
       -15.3     24  g_lane[0].u_red.inverse_4[1][2]$_DFF_P_/QN -> g_lane[0].u_red.product_5[1][186]$_DFF_P_/D
       -14.0     25  g_lane[0].u_red.inverse_4[2][2]$_DFF_P_/QN -> g_lane[0].u_red.product_5[1][18]$_DFF_P_/D
       -12.7     25  g_lane[0].u_red.product_5[1][254]$_DFF_P_/QN -> g_lane[0].u_red.half_6[1][68]$_DFF_P_/D

The worst of them, from ``final.setup.rpt``:

.. code-block:: text

   Startpoint: g_lane[0].u_red.rhs_4[0][12]$_DFF_P_
   Endpoint: g_lane[0].u_red.product_5[1][270]$_DFF_P_
                         465.8  465.8   clock network delay (propagated)
        11   22.7   68.0   44.0  578.7 ^ place5472/Y (BUFx5_ASAP7_75t_L)
         1   18.0   72.1   42.3  934.2 ^ wire13841/Y (BUFx3_ASAP7_75t_SL)
                              1328.4   data arrival time
                         348.3 1310.3   clock network delay (propagated)
                          38.3 1319.6   clock reconvergence pessimism
                              1303.7   data required time
                               -24.7   slack (VIOLATED)

The start flop is placed at (36.7, 53.7) um and the end flop at (110.6, 19.2) um, on either
side of the middle bank pair (x 67.4 to 100.9 um). The path crosses that pair three times,
each time on a wire buffer or a cell placed at one of its edges (``_090312_`` at x = 105.0,
``wire13840`` at x = 65.7, ``wire13833`` at x = 102.1 um), and the capture clock arrives
117.5 ps before the launch clock, of which pessimism removal gives back 38.3 ps.

Routing congestion of run 23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/ofe_tile_congestion.png

``make doc/images/ofe_tile_congestion.png`` (``flow/scripts/congestion_map.tcl`` and
``congestion_map.py``) routes run 23's ``groute.odb`` again with the stage's options and draws
OpenROAD's routing heat map, one value for each 0.57 um global-route cell. The heat map
counts the tracks that the layer adjustments, the supply stripes and the obstructions take
away as used, so no cell reads below 26% and the SRAMs read 85 to 100%. The SRAMs are drawn
grey for that reason. The route itself met no overflow, with 28.9% of the derated tracks in
use (50.1% on M2, 40.6% on M3).

Outside the SRAMs the cells average 61%, and 0.9% of that area is over 90%. The hot spots
are the two edges of the middle bank pair where the coefficient and state banks meet
(x 100 to 110 um and 60 to 70 um, y 30 to 50 um), where up to half the cells are over 80%, and a
band in the lower right-hand lanes (x 120 to 150 um, y 0 to 40 um). Lane 0's worst path
crosses the pair at these edges, so much of the traffic there is lane logic placed on both
sides of the pair. No cell overflowed.

Static IR drop of run 23
~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/ofe_tile_ir.png

``make doc/images/ofe_tile_ir.png SIGNOFF_DIR_ofe_tile=...`` (``flow/scripts/ir_map.py``)
draws the voltage files of the ir check of the tile's sign-off run on run 23 (VDD and VSS,
1 um bins, each at its worst node, the grey boxes SRAMs). Both nets are fed over their 117 M7
pin shapes, and the drop is well inside the tile's 0.5% share of the budget:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - place
     - mean drop
   * - VDD
     - 2.16 mV (0.31%)
     - ``sram_clock_tap_5``, (104.3, 45.1) um
     - 0.30 mV
   * - VSS
     - 2.04 mV (0.29%)
     - ``sram_clock_tap_6``, (104.3, 44.8) um
     - 0.30 mV

The worst spot on both nets is the cluster of SRAM clock-tap buffers and a register clock
buffer at the right-hand edge of the middle bank pair, level with the gap between its banks.
The rest of the map follows the rows of the lanes. Away from that cluster no VDD node drops
by more than 1.8 mV, and the next worst are the state banks' supply pins (``g_state_bank[1]``
and ``[3]`` at y = 21.7 um, 1.78 mV).
