Scan chains
===========

The scan stage was run on the placed tile of run 7 (run 10) and on the top of run 9 (run 11),
which has only a global placement because its detailed placement failed. The top's
``place.odb`` for this run was therefore its global placement, read with the tile views of
run 5 as in run 9. Both runs used the functional SDC and two cores.

The tile got four chains on ``clk`` and the top four core chains on ``clk`` and one fabric
chain on ``hclk``, with the tiles' chains passing straight through to ports 0 to 15. Eight
synchronizer first stages at the top stayed off the chains. From the stage's report:

.. code-block:: text

   ofe_tile
   chain clock    flops   wire_um   row_um  through
   0     clk       2146    4581.0     2.43  scan_in[0] to scan_out[0]
   1     clk       2146    6078.9     3.51  scan_in[1] to scan_out[1]
   2     clk       2146    4052.7     2.16  scan_in[2] to scan_out[2]
   3     clk       2147    5650.3     3.51  scan_in[3] to scan_out[3]

   ofe_top
   0     clk          -         -        -  u_tile0 0
   ...
   15    clk          -         -        -  u_tile3 3
   16    clk       5392   16141.8     6.21  scan_in[16] to scan_out[16]
   17    clk       5392   12702.2     2.97  scan_in[17] to scan_out[17]
   18    clk       5392   12403.8     2.70  scan_in[18] to scan_out[18]
   19    clk       5392   15769.4     5.40  scan_in[19] to scan_out[19]
   20    hclk       475    1912.4     8.64  scan_in[20] to scan_out[20]

The stage removed the four buffers and the tie cell that held the tile's ``scan_out`` low,
and 243 buffers that timing-driven placement had put on ``QN`` nets whose only load was the
flop's own ``SI``. At the top it removed the five buffers on ``scan_out[20:16]``. The tie
cell there drives 43 other loads and stays. No cell was added, so there was no detailed
placement. The stage took 26 s on the tile and 34 s on the top.

.. list-table::
   :header-rows: 1

   * - design
     - checkpoint
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - ``ofe_tile``
     - place (run 7)
     - 78,018
     - -190.0
     - -32.5
     - -4.4
   * - ``ofe_tile``
     - scan
     - 77,770
     - -198.8
     - -38.8
     - -4.4
   * - ``ofe_top``
     - global place (run 9)
     - 147,233
     - -1,260.8
     - -2,270.9
     - 26.6
   * - ``ofe_top``
     - scan
     - 147,228
     - -1,260.2
     - -2,313.6
     - 0.9

Each ``QN`` net now carries the next flop's ``SI`` and its wire, which cost the tile 8.8 ps
of WNS. Its worst path starts at ``g_lane[0].u_black.weighted_3[1][57]``, whose ``QN`` drives
3.2 fF at 71.7 ps from the clock. Sizing such flops or a short ``SI`` branch is for the
repair stages. The new worst hold at the top, 0.9 ps, is the path from the
``scan_in[20]`` port, whose minimum input delay is 0, to the fabric chain's first ``SI``.

``check_floorplan.tcl`` passed the scan verdicts on both checkpoints (the tile's chains
2,146, 2,146, 2,146 and 2,147 on ``clk``, the top's 5,392 four times on ``clk`` and 475 on
``hclk``, 16 through the tiles, 8 excluded flops). At the top the keep-out, pin and
link-strip verdicts fail on both the global placement and the scan checkpoint, since
those cells were never legalized and the link regions are off.

Shift simulation
----------------

``tests/scan/run.sh`` ran on the stage's netlists, the top with the stitched tile netlist in
its four tiles. Every chain passed:

.. list-table::
   :header-rows: 1

   * - design
     - models
     - chains passed
     - cycles
     - time
   * - ``ofe_tile``
     - from Liberty
     - 4 of 4
     - 2,243
     - 35 s
   * - ``ofe_tile``
     - kit Verilog
     - 4 of 4
     - 2,243
     - 82 s
   * - ``ofe_top``
     - from Liberty
     - 21 of 21
     - 5,488
     - 7 min 5 s
   * - ``ofe_top``
     - kit Verilog
     - 21 of 21
     - 5,488
     - 29 min 40 s

The run on the top with the kit's models printed ``scan: 21 passed, 0 failed`` in its log,
but the script around it stopped with a syntax error, because the script was edited while
that run was going. It was not repeated.

The test was shown to fail on three bad inputs, each on the tile with the models from
Liberty:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the 100th and 101st flops of chain 0 swapped in the netlist (``SI`` pins rewired)
     - chain 0 fails with 32 of 68,672 flop checks wrong and every bit out right
   * - chain 2 cut at its 500th flop (``SI`` on its own ``QN``)
     - chain 2 fails with 97 of 97 bits out wrong (X)
   * - chain 1 reported one flop longer than it is
     - chain 1 fails with 64 of 96 bits out wrong

Each run ended with ``scan: 3 passed, 1 failed`` and exit status 1. The first case passed
while the flops were checked only once at the end, since a swapped pair looks right at one
edge in two, and the test now checks them after each of the last 32 edges.
``check_floorplan.tcl`` failed on the tile's scan checkpoint with chain 2 cut the same way
("chain 2 stops after 499 flops at _000694_ with 0 scan loads; 1647 scan flops on no
chain"), and on that checkpoint saved under the name ``place.odb`` ("stitched before the
scan stage").

Not run: the stage from the Makefile, the tile's views from the stitched tile (so the top's
waiver on ``scan_out[0]`` to ``scan_out[15]`` stays), the shift SDC in the flow, hold in
shift, and sign-off.

Tiles' chains at the top
------------------------

On the scan stage's netlists of a later top (chains 16 to 19 of 3,092 and 3,093 flops on
``clk``, 475 on ``hclk``) and tile (2,162 and 2,163 flops), the top's five own chains
passed and the 16 chains through the tiles shifted only X, while the same tile netlist passed
alone. The first flop of every tile chain already held X:

.. code-block:: text

   chain 0: edge 3158 flop 1 (u_tile0/g_lane[0].u_red.product_5[0][262]$_DFF_P_) holds x, expected 1
   scan: 5 passed, 16 failed

The fault was in the bench's netlist cut, not in the netlist. In the top each tile's
``scan_in`` is a concatenation, ``.scan_in({net16998, net16996, net16994, net16961})`` on
``u_tile0``, and each bit comes from the port through placement buffers
(``scan_in[3]`` through ``wire3934``, ``place16999`` and ``place16998`` to ``net16998``).
``shift_cone.py`` read a pin only when it held a single net, so it never saw these nets as
roots and cut their buffers, and the tiles' ``scan_in`` pins floated. The stitched top of run
11 passed 21 of 21 with the same pin parser, so its ports probably met the tiles without buffers
between them. That netlist was not checked here. The tiles' ``clk``, ``scan_en``
(``scan_en_block_1`` to ``scan_en_block_4`` from the ``scan_en`` port) and ``test_mode``
pins are single nets and were kept. In the tile ``scan_en`` drives the ``SE`` of the one clock
gate (``u_lane_gate.u_icg``), so the gated clock runs during shift. The two netlists define
only ``ofe_top`` and ``ofe_tile``, so no module names clash.

``shift_cone.py`` now reads every net of a concatenation and stops when it cannot read
every pin of a block instance. The tile's cut is byte for byte the same as before. At the top
it keeps 820 more cells, 704 of which drive a tile pin directly, most of them on the
tiles' other bus inputs.

.. list-table::
   :header-rows: 1

   * - design
     - cells kept
     - chains passed
     - time
   * - ``ofe_tile``
     - 9,785 of 74,773
     - 4 of 4
     - 39 s
   * - ``ofe_top``, before
     - 25,700 of 179,957
     - 5 of 21
     - 3 min 49 s
   * - ``ofe_top``, after
     - 26,520 of 179,957
     - 21 of 21
     - 4 min 21 s

The top's run still fails on a bad input. With the ``SE`` pin of the fifth flop of the tile's
chain 2 tied low, chains 2, 6, 10 and 14 failed (1,027 of 1,027 bits out wrong, 69,056 of
69,184 flop checks wrong) and the other 17 passed, with exit status 1. With the top's buffer
to ``u_tile0``'s ``scan_in[3]`` fed from ``1'b0``, the chain trace stopped the run before
simulation ("chain 3 stops after 0 flops at scan_in[3] with 0 scan loads"). With the old
pin parser, the new pin check stops the cut at the first SRAM instance
(``\u_flow_in.u_ram: read 3 of the 6 pins of fakeram_256x128``).

Not run: the routed top (record "Own checks on the routed levels"), the kit's Verilog models,
and a top case in ``checks/bad_inputs.sh``.
