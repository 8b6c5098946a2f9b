Warp unit area
==============

The warp unit ``ofe_warp`` mapped to 85,132 cells with 13,196 flip-flops in the flow's
synthesis, most of the top level's logic. Its 28 wide products each sat in a three-cycle
multiplier that kept three carry-save rows, the low half and the high rows at full width,
about 5.5 flip-flops per product bit, and the wide values that waited for the long
products went down delay lines of up to 22 stages. The line buffer, FIFO and cache lines
loaded through a multiplexer on every bit.

We rewrote the arithmetic pipeline around ``ofe_warp_mult``, which now sums one or more
products and an addend as an AND array in one carry-save tree and leaves two rows. Sums
next to products go into the same tree (``Auu``, ``det``, ``s``, ``m_uv``, the flow sums),
registers keep only the bits that the numerics use, and ``Fu >>> 4`` is clamped to 19
bits before it waits. The pipeline went from 30 to 18 stages, so ``done`` comes 12 cycles
earlier. The line buffer, the queue's pixel fields, the FIFO entries and the cache line
words moved behind clock gates of their own instead of load multiplexers.

Every product in one stage first missed the clock, because ABC relaxes every path up to
its longest one, which was then 1,538 ps in its model. The stages whose tree and adder
were too deep (the determinant, the inverse products, the gradient products and the
``wd`` products) were cut after the tree, and that brought the worst register path to
+150 ps.

Units in ps. The synthesis is ``flow/scripts/synth.tcl`` with ``DESIGN=ofe_warp`` at
962 ps, the timing OpenSTA at SS with an ideal clock, no wires, 29 ps setup uncertainty,
5% derates and inputs and outputs at 385 ps.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flip-flops
     - cell area (um2)
     - ABC longest path
     - worst register slack
   * - before
     - 85,132
     - 13,196
     - 11,181
     - 1,073
     - +237.4
   * - AND-array products, each in one stage, 14 stages
     - 71,222
     - 7,559
     - 8,926
     - 1,538
     - -35.8
   * - clock gates, determinant in two stages, saturation by bit tests, 15 stages
     - 62,643
     - 7,742
     - 8,067
     - 1,390
     - -19.8
   * - inverse products in two stages, 16 stages
     - 62,462
     - 8,006
     - 8,096
     - 1,385
     - -4.9
   * - a second copy of ``wd`` for the diagonal products
     - 62,463
     - 8,019
     - 8,086
     - 1,440
     - -13.3
   * - gradient and ``wd`` products in two stages, 18 stages (kept)
     - 64,428
     - 8,646
     - 8,420
     - 1,141
     - +150.1

The kept netlist's report, with its worst paths:

.. code-block:: text

    64428 8.42E+03 cells
     8646 2.52E+03   DFFHQNx1_ASAP7_75t_L
       14    3.668   ICGx1_ASAP7_75t_R
    reg2reg  u_linearize.s2_weight[34] -> u_linearize.s3_fu_rows[22]   150.1 (MET)
    cache    u_cache.victim[1]/D                                       185.3 (MET)
    gates    u_clock_gate.u_icg/ENA                                    328.8 (MET)
    all      block_y[0] -> outside_y_high[17]                         -171.0 (VIOLATED)

Single products in the same script, each between input and output registers, decided the
form of ``ofe_warp_mult``:

.. list-table::
   :header-rows: 1

   * - product
     - cells
     - worst slack
   * - 14 x 14 signed, ``synth -booth``
     - 1,294
     - +292.8
   * - 14 x 14 signed, old three-cycle multiplier
     - 1,372
     - +555.2
   * - 14 x 14 signed, AND array
     - 1,211
     - +255.8
   * - 12 x 17 (unsigned by signed), ``synth -booth``
     - 1,939
     - +173.9
   * - 12 x 17 (unsigned by signed), AND array
     - 1,263
     - +198.9
   * - four 12 x 17 products in one tree, AND array
     - 4,221
     - +68.0

The unit testbench (``tests/warp/run.sh``, 82 runs), the top-level testbench (12 of 12,
``block_cycles`` 6,572 in the workload run against 6,584 before), the four-state check
and ``signoff run --only bench`` (16 of 16 items) pass.

The unit is still above the 45,000 cells aimed at. A further cut moved the upper image
bounds a cycle after ``start`` and left the worst register slack at +102 ps with ABC's
longest path at 1,256 ps. It was not kept, since the path it shortened starts at a
register at the top. Not checked: the top level's size and timing with the new unit,
placement, hold, and the unit's equivalence with its old netlist.
