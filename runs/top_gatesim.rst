Top gate-level simulation from random starts
============================================

The ``gatesim`` check of ``signoff`` on top run 24 failed every one of the twelve bench runs
from its third random start, on both the synthesized and the final netlist, and passed them
from the other two starts and from all ones. Every failing log begins with the same line:

.. code-block:: text

    [0.000 ns] %Error: ofe_tile.sv:428: Assertion failed in ofe_tb.dut.u_u_tile2.unnamedblk9: 'assert' failed.

In the top's gate-level runs the hardened tile has no simulation model, so ``signoff``
simulates it from its RTL, assertions included. Line 428 is the check that a coefficient bank
is never read and loaded in the same cycle.

Cause
-----

The assertions run only ``if (reset_n)``, and ``reset_n`` is the tile's own retiming flop
``rst_n_q`` (``test_mode`` is low). A random start can leave it high, so the first edge
judges ``coef_read_q``, ``state`` and the load registers before any reset has reached them.
In the top, the tile's ``rst_n`` is ``core_rst_n``, the reset pipeline's ``stage2``, which
can also power up high, and it reaches ``reset_n`` on the second edge. From the third edge
on, ``reset_n`` follows the pin.

The time stamp is misleading. The assertion prints ``$time`` in the tile's 1 ns unit, so the
first edge at 0.481 ns reads as 0. We rebuilt the seed 3 simulation of the synthesized top in
our own folder, with the sign-off build's command line and a copy of the tile RTL that prints
its reset and bank controls on every edge. The first edge shows the cause in ``u_tile1``,
whose probe ran before ``u_tile2`` stopped the simulation:

.. code-block:: text

    PROBE 0.481 ns ofe_tb.dut.u_u_tile1 clk=1 rst_n=0 rst_n_q=1 reset_n=1 state=2 ld_valid_q=1 ld_first_q=1 coef_read_q=0011 coef_load_hit=0000

Here ``core_rst_n`` is already low but ``rst_n_q`` is not, so the tile's own flop is the first
source and the top's pipeline the second. This also explains why the tile's own
``gatesim`` passes. Its main bench is the top's testbench, where the tile's ``rst_n`` is
again ``core_rst_n``, but all four tiles are the tile's netlist there, and so is the tile in
its own testbench. The netlist has no assertions. The tile RTL alone,
with ``rst_n`` held low by its testbench from time 0, fails the same assertion on the first
edge from 3 of 200 random starts (Verilator seeds 73, 91 and 176).

A real collision cannot happen there, because the bank controls are cleared on the first
edge at which ``reset_n`` is low, and the bench holds reset for at least 16 edges.

Fix
---

The two bank assertions of ``ofe_tile`` now also require ``$past(reset_n, 2)``. At power-up
``$past`` has no history and reads low (X in a four-state simulator), so the two edges on
which ``reset_n`` can still carry a random start are skipped. Later the guard only holds the
checks off for two cycles after each release of reset, when no bank is in use. The
assertion conditions are unchanged.

The guard sits under ``ifndef SYNTHESIS`` together with the assertions, because synthesis has
no use for ``$past``. Two other forms were tried and rejected:

* A flag set while ``reset_n`` is low, kept out of synthesis by ``ifndef SYNTHESIS``. It
  synthesized to the same netlist, but the ``design`` check of ``signoff`` failed it
  (``rtl/tool_switches``), since only assertions may sit behind a tool switch.
* The same flag visible to every tool, with or without the assertions behind the switch.
  Yosys removes the unread flop, but the extra objects renumber the design before ABC, and
  the mapped netlist changed.

``flow/scripts/synth.tcl`` reads the RTL with ``-D SYNTHESIS --ignore-assertions``. Each
version was synthesized with the Makefile's rule (``make BUILD=... .../ofe_tile/synth.v``)
into a folder of its own:

.. list-table::
   :header-rows: 1

   * - tile RTL
     - cells
     - cell types
     - flip-flops
     - ``synth.v``
   * - before (as run 23)
     - 69,804
     - 125
     - 8,649
     - same as run 23
   * - flag visible to every tool
     - 69,028
     - 121
     - 8,649
     - differs
   * - flag visible, assertions behind the switch
     - 70,629
     - 127
     - 8,649
     - differs
   * - ``$past`` guard (adopted)
     - 69,804
     - 125
     - 8,649
     - byte for byte the same as before

The statistics reports of the adopted version and of the version before it are identical,
and so are the 8,650 register and clock-gate instance names. Sign-off does not define
``SYNTHESIS``, so its ``rtl`` check reads the assertions' block as well, with the assertions
ignored. We repeated its Yosys reading (``read_slang`` with ``--ignore-assertions``, then
``proc``, ``flatten`` and ``opt_clean``) on the old and the new tile. Both give the same cell
counts and the same 83 coarse register cells. The ``equiv`` check compares two netlists that did
not change.

The assertion still fires
-------------------------

A small testbench of the tile alone holds ``rst_n`` low for 16 edges, releases it and sends
one load beat. With ``+collide`` it forces ``coef_read_q`` to ``4'hf`` for the cycle in which
the load writes a coefficient bank. It was built with ``verilator --binary --timing --assert
--x-initial unique --x-assign unique`` from the tile RTL, the fakeram models and the clock
gate cell, and was not committed:

.. code-block:: systemverilog

    initial forever #0.481ns clk = ~clk;

    initial begin
      repeat (16) @(posedge clk);
      #0.1ns rst_n = 1'b1;
      repeat (4) @(posedge clk);
      #0.1ns ld_valid = 1'b1;
      ld_first = 1'b1;
      @(posedge clk);
      #0.1ns ld_first = 1'b0;
      wait (dut.coef_load_hit != 4'd0);
      if ($test$plusargs("collide")) begin
        force dut.coef_read_q = 4'hf;
        @(posedge clk);
        #0.1ns release dut.coef_read_q;
      end
      repeat (8) @(posedge clk);
      $display("COLLIDE PASS");
      $finish;
    end

With ``+collide`` the run stops on the coefficient check:

.. code-block:: text

    19821 forcing coef_read_q high beside coef_load_hit 0001
    [21000] %Error: ofe_tile.sv:433: Assertion failed in collide_tb.dut.unnamedblk9: 'assert' failed.

It fails in the same way from a zero start and from random start 73. Without ``+collide`` it
passes from zero and from all 200 random starts. Before the fix, 3 of those 200 starts failed.

Runs
----

All runs used the top's run 24 netlists and the tile's run 23 views, copied into our own
build folder.

.. list-table::
   :header-rows: 1

   * - run
     - before the fix
     - with the fix
   * - ``signoff run signoff/ofe_top.toml --only gatesim -j 3``
     - 0 of 24 items passed, all 12 runs failing from seed 3 on both netlists
     - 24 of 24 passed (753 s)
   * - ``signoff run signoff/ofe_tile.toml --only lock,design,bench,coverage,gatesim``
     - not run
     - all five passed. Coverage 97.3% of lines and 91.6% of branches, ``bench_block_cycles``
       6,579
   * - ``signoff run signoff/ofe_tile.toml --only rtl``
     - not run
     - 7 of 7 items passed (346 s). 1,730 of 26,979 compare points rest on 20,000 random
       cycles

The first top run with the fix failed only on its pending row, which was then removed. The
run in the table was made afterwards on the committed RTL.

Still open
----------

The guard covers two edges because two flops (``stage2`` and ``rst_n_q``) stand between the
reset pin and ``reset_n``. A deeper reset path in front of the tile would need a longer one.

``ofe_axi_rx`` has two assertions behind ``if (rst_n && ...)``, where ``rst_n`` is
``core_rst_n``. They are exposed to the power-up value of ``stage2`` on the first edge in the
same way, but neither has failed, so they were left as they are.

The tile's RTL changed in its assertion guard alone and synthesizes to the same netlist, so
the tile was not run through the flow again. The top's ``levels`` check, which wants the tile
judged on this RTL, stays pending. ``mutants``, the tile's other checks and the top's other
checks were not run.
