Warp unit size at unchanged outputs
===================================

The top's own logic synthesized to 82,418 cells against the size check's 51,000, and the
warp unit alone to 64,293 cells (60,619 with buffers and ties aside, as the check counts
them). We looked for cuts that leave every output bit of the unit as it was, cycle by
cycle, so that the reference model, the cases and the testbenches stand unchanged.

To see where the cells go, each cell of the unit's flat netlist was given to the registers
that its output reaches without passing a flop, shared evenly where it reaches several.
The products and their adders take 57% of the unit. The line buffer's 2,590 flops came
with 3,602 more cells, and a delay line cost two cells a bit. The library's only flops
(``DFFHQNx1``) have an inverted output, so ABC put an inverter between each flop and the
next one of a shift register, 3,575 inverters from one flop to another in all.

.. list-table:: Cells of the unit by function, before and after
   :header-rows: 1

   * - function
     - flops before
     - cells before
     - flops after
     - cells after
   * - the two flow sums ``Fu`` and ``Fv``, eight 17 x 12 products
     - 150
     - 8,694
     - 150
     - 8,806
   * - ``wd`` times the five gradient products, stages 10 and 11
     - 325
     - 6,307
     - 260
     - 6,045
   * - line buffer, 65 entries of 40 bits
     - 2,590
     - 6,192
     - 2,600
     - 3,993
   * - 2x2 patch from the row cache's lines (four byte selects)
     - 32
     - 4,818
     - 32
     - 4,744
   * - the five gradient products, stages 8 and 9
     - 289
     - 4,787
     - 280
     - 4,355
   * - inverse products, shift and saturation excluded
     - 290
     - 4,642
     - 285
     - 4,487
   * - determinant
     - 97
     - 3,503
     - 95
     - 2,652
   * - row cache tags, match, victim and stamps
     - 243
     - 3,159
     - 243
     - 3,180
   * - delay lines
     - 1,229
     - 2,500
     - 1,343
     - 1,343
   * - flow read back for ``ld_flow``
     - 32
     - 2,195
     - 32
     - 2,205
   * - bilinear terms and gradients, stages 2 and 3
     - 89
     - 2,169
     - 89
     - 2,244
   * - edge weights, ``ALPHA * SMOOTH``
     - 87
     - 2,136
     - 87
     - 2,120
   * - coefficient word (shift by ``k``, saturation)
     - 128
     - 1,454
     - 128
     - 1,464
   * - row cache queue
     - 304
     - 1,366
     - 319
     - 1,233
   * - ``RECIP`` with the determinant's leading one
     - 30
     - 1,053
     - 30
     - 1,080
   * - ``It * It`` with ``EPS * EPS << 10``
     - 26
     - 1,039
     - 26
     - 834
   * - ``RSQRT`` with the leading one of ``s``
     - 19
     - 975
     - 19
     - 970
   * - ``EPS * RSQRT``
     - 66
     - 771
     - 66
     - 784
   * - FIFO and row cache lines
     - 1,671
     - 1,716
     - 1,671
     - 1,715
   * - ``EPS * EPS`` at ``start``
     - 16
     - 362
     - 15
     - 232
   * - the rest (block constants, sample position, control)
     - 981
     - 4,454
     - 863
     - 4,047
   * - whole unit
     - 8,694
     - 64,293
     - 8,633
     - 58,533

Four changes were kept. Where a register's content changed, the logic after it takes
only the inverse of the stored entry, the sum of two carry-save rows modulo 2^WIDTH or the
upper bits of such a sum, and those are the same numbers as before in every cycle, so the
two units give the same outputs for every input sequence.

- Shift registers alternate their polarity. Each entry of a delay line, of the line
  buffer and of the queue's pixel fields stores the inverse of the entry before it, so
  that a QN drives the next D without an inverter, and the taps undo it. Flop-to-flop
  inverters fell from 3,575 to 207.
- ``ofe_warp_mult`` takes the sign of each term apart, a negated term and a square. A
  square uses each cross bit ``a_i a_j`` once at place i + j + 1 and ``a_i`` at 2i, which
  is ``a * a`` exactly. ``It * It``, ``Ix * Ix`` and ``Iy * Iy`` are squares, ``det`` is
  ``Auu * Avv`` unsigned plus the negated square of ``Auv``, and the inverse products take
  17-bit ``Auu`` and ``Avv`` as unsigned rather than as 18-bit signed operands with a zero
  top bit, whose inverted partial products put 16 to 34 constant ones into each tree. ``m_uv`` is
  ``-Auv * r`` by inverted partial products in place of ``~Auv * r + r``. Each tree's sum
  modulo 2^WIDTH is the same number as before.
- Stages 9 and 11 keep bits 8 and up and 14 and up of their sums. Stages 8 and 10 now
  register the two rows from those bits up and the carry out of the bits below, which
  gives the same upper bits. The adders of stage 9 shrink from 26 and 27 bits to 18 and
  19, and those of stage 11 from 31 and 32 bits to 17.
- ``EPS * EPS`` at ``start`` is an 8-bit square in ``ofe_warp_mult`` rather than a Booth
  multiplier of ``synth -booth``.

Synthesis is ``flow/scripts/synth.tcl`` with ``DESIGN=ofe_warp`` at 962 ps, each row on
the RTL with the changes above it. Timing is OpenSTA at SS with an ideal clock, no wires,
29 ps of setup uncertainty, 5% derates and inputs and outputs at 385 ps, register to
register. The figures of two netlists differ by up to a few hundred cells in logic that
did not change, since ABC maps the whole unit at once, so a single step is known to
about 300 cells.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - buffers and ties aside
     - flops
     - cell area (um2)
     - worst register slack (ps)
   * - before (``02182c8``)
     - 64,293
     - 60,619
     - 8,680
     - 8,411
     - +176.4
   * - shift registers of alternate polarity
     - 60,415
     - 56,801
     - 8,701
     - 8,216
     -
   * - squares, signs by term, negated terms
     - 59,386
     - 55,799
     - 8,689
     - 8,105
     -
   * - carries of the dropped low bits
     - 58,975
     - 55,411
     - 8,621
     - 8,036
     -
   * - ``EPS * EPS`` as a square
     - 58,533
     - 54,994
     - 8,619
     - 7,997
     - +170.0

.. code-block:: text

    before
        64293 8.41E+03 cells
         8680 2.53E+03   DFFHQNx1_ASAP7_75t_L
         7988  349.395   INVx1_ASAP7_75t_R
    u_linearize.s3_fu_rows[35]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  917.06  740.67  176.39 (MET)

    after
        58533    8E+03 cells
         8619   2513.3   DFFHQNx1_ASAP7_75t_L
         4069  177.978   INVx1_ASAP7_75t_R
    u_linearize.s3_fv_rows[35]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  917.06  747.10  169.96 (MET)

The worst path is still the flow products of stage 3, which did not change. Stage 10 went
from +213.9 to +204.0 ps with its carries, and stage 12 (the determinant's tree) stays at
+183.2 ps.

The top synthesized with the same script on the new RTL comes to 83,121 cells, 77,388 with
buffers, ties and blocks aside, against 88,243 and 82,418 from the flow's synthesis of
the top at ``02182c8``. The size check still fails by 26,388 cells.

Tried and not kept:

- Registering only the carry of ``Fu``'s four dropped bits gave 74 cells more.
- An eight-bit ``ALPHA * SMOOTH``, with entry 0 (256) taken apart, gave no gain.
- Radix-4 Booth rows in ``ofe_warp_mult``, each product between registers: 4,513 against
  4,691 cells for the four 17 x 12 products of ``Fu``, and 1,437 against 1,483 for one
  19 x 13 ``wd`` product. A few hundred cells over the unit did not pay for a new
  partial-product form in the stage-3 path, which is the unit's worst.
- Inverting the output registers of ``ld_coef`` and ``ld_flow`` would take 160 inverters
  out of the unit alone, but at the top the tile links' multiplexers absorb them already.
- The synthesis script itself, on the new RTL: Yosys's default Brent-Kung adders in place
  of Kogge-Stone gave 58,611 cells, and ABC's area script in place of its speed script
  61,739 (with 8,060 um2 against 7,997). Neither cuts the count, so the cells follow the
  logic rather than the mapping.

The new unit was compared with the old one cycle by cycle. Both were driven with the
same random blocks, configurations, target words, flows, grants and ``fin_rows_valid``,
with ``start`` only after ``done``, and every output was compared in every cycle. Over
4,500 blocks (4.6 million load words, 1.5 million of them with a nonzero inverse) no
output differed, and the same comparison found a difference within 100 cycles on a copy
whose stage-10 carry of ``Byt`` was taken from 13 bits. The product trees were checked
against plain products for every 14-bit and 17-bit square and for 3 million random
operand sets of the other forms, and that check failed on a copy with a wrong constant
row. A formal equivalence of the two units was not tried, since it would have to prove
the products equal.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - unit testbench, ``tests/warp/run.sh``
     - 82 runs pass, stall counts of the gradient cases as before (33, 146, 140)
   * - top-level testbench, ``tests/bench/run.sh``
     - 12 of 12 pass, ``block_cycles`` 6,572 (workload) and 6,553 (latency300)
   * - ``signoff run --only lock,design,bench,coverage``
     - design 14 of 14, bench 16 of 16 (``bench_block_cycles`` 6,577, least 6,554),
       coverage 99.7% of lines and 99.1% of branches
   * - ``signoff run --only mutants`` (two jobs)
     - 27 of 30 caught, 18 of 20 control mutants, as before
   * - four-state check, ``tests/xcheck/run.sh``
     - XCHECK PASS
   * - reference model, ``model/test_model.py``
     - 17 passed
   * - ``signoff run --only size`` on the new top synthesis
     - 77,388 cells (at most 51,000), open as before

The tile's RTL did not change, so its checks were not run again. The sign-off's gatesim,
equiv and rtl checks need a built top and were not run. The rtl check lists the queue's
word addresses under ``[[retimed]]``, and those flops keep their names and polarity.
