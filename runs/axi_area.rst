AXI master area at unit synthesis
=================================

The AXI master ``ofe_axi`` mapped to 43,740 cells with 6,792 flops, about a third of the
top's own logic. Most of it was the receive queue of ``ofe_axi_rx``: 32 beats of 128 bits
with their tags in flops, a 32-to-1 read multiplexer, and a four-entry flow-in queue
behind it. The queue was 32 deep only for windows clamped at the right edge. There a row
of three beats made four window words and held the queue for five cycles, and the credit
needed about 15 such rows in flight at 300 cycles of read latency. Every other beat left
the queue in the cycle after it arrived.

The queue is gone. Each beat is held for one cycle in a stage register and then written to
its buffer. A target beat writes at most one word of its own, and the words that a clamped
row has left over are written later in free port cycles. Fill words need only two bytes a
row and wait in a 16-entry fill queue, one entry a row, which the issue side credits row by
row. The one wide word of a row waits in the previous-beat register until the next row's
first beat, which writes no word of its own when the window starts inside the image. The
descriptors lost the row, first beat and length (the receive side counts rows and beats,
and takes the burst end from ``RLAST``). The flow-in queue is three entries with a bypass,
and the larger registers sit behind clock gates. One adder now serves the row and job
addresses on each side. The derivation of the fill queue depth and the receive path are in
Top-level units, sections Block rate and Receive path and left-over words.

Unit synthesis used the flow's ``synth.tcl`` on ``ofe_axi`` with the 962 ps clock. Timing is
OpenROAD at SS with ideal clocks and no wires, 29 ps setup uncertainty and 5% late derate,
inputs and outputs at 385 ps.

.. code-block:: text

   before
       43740 5.26E+03 cells
        6792 1.98E+03   DFFHQNx1_ASAP7_75t_L
   excess[0]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  917.07  652.27  264.81 (MET)

   after
       14939 1.83E+03 cells
        2130  621.108   DFFHQNx1_ASAP7_75t_L
   u_write.block_address[23]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  924.42  628.32  296.09 (MET)
   u_write.u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  881.2  610.3  270.9 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells at synthesis
     - 43,740
     - 14,939
   * - flops
     - 6,792
     - 2,130
   * - clock gates
     - 1
     - 23
   * - worst slack, register to register (ps)
     - +264.8
     - +296.1
   * - worst slack, register to output (ps)
     - -87.1
     - -66.2
   * - worst slack, input to register (ps)
     - -45.1
     - -2.1
   * - ``workload`` block period (cycles)
     - 6,584
     - 6,590
   * - ``latency300`` block period (cycles)
     - 6,564
     - 6,581
   * - ``latency300`` edge block spacing (cycles)
     - 1,780 to 1,920
     - 1,770 to 1,930
   * - ``workload`` warp stall cycles
     - 218
     - 220

The input and output figures rest on the unit's own budget of 40% of the period at each
port. In the top the configuration inputs come from registers and ``tgt_wdata`` goes to the
target SRAMs, so they are only a guide.

All 12 testbench runs pass, as do the four-state check, the top-level smoke test at read
latencies 0, 40 and 300 and the sign-off bench check. Two trials failed on the way. A
one-entry flow-in queue gave ``grad_low`` 3 stall cycles where the bench requires none,
and a two-entry one refused one warp read in the smoke test at latency 0. A fill queue of
8 entries gave ``latency300`` a block period of 7,272 cycles.

An intermediate version, with the present receive path but the old four-entry flow-in
queue and no clock gates, was also run with the testbench's memory holding read data for up
to 100 and 400 cycles at random and then releasing it in one burst, with assertions
enabled. No assertion fired and every pass matched the model. The block period runs and
``gradient`` failed their cycle and stall limits there, since held read data slows the
fetch. That change to the memory is not part of the testbench, the run was not repeated on
the final RTL, and the same stress was not run on the old RTL for comparison.

The word classes of a clamped window (at most one word of its own a beat, at most one wide
word a row, and the first beat free when the window starts inside the image) were checked
by enumerating every window position of images 1 to 199 pixels wide with a script that is
not kept in the repository. Not run: the sign-off mutation check, whose draw changes with
the RTL (the listed survivor on the old read-issue credit was dropped from the
verification plan because that code is gone), gate-level simulation, and the top's
synthesis and placement with the new unit.
