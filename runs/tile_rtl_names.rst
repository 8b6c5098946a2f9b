Register names in the lanes' nibble products
============================================

On the routed tile (run 15) the ``rtl`` check of ``signoff`` found 1,332 of 8,703 registers
whose next state differs from the RTL, while ``equiv`` (final netlist against synthesis)
and the gate-level bench passed. Run again alone on the same database
(``signoff run signoff/ofe_tile.toml --only rtl``), it gave the same verdict and the same
``points.txt``:

.. code-block:: text

    fail registers: 1332 of 8703 registers' next states differ from the RTL: g_lane[0].u_black.weighted_2[0][100], ...
    note: 12 registers of the final netlist have no partner: g_lane[0].u_black.weighted_2[0][152],
          g_lane[0].u_black.weighted_2[0][220], g_lane[0].u_black.weighted_2[0][84], ...

The failures are in the second and third stages of both lanes, not in ``weighted_2`` alone:

.. list-table::
   :header-rows: 1

   * - registers
     - each word (``[c]``) of each lane
     - whole tile
   * - ``weighted_2``, next state differs
     - 221
     - 884
   * - ``weighted_3``, next state differs
     - 109
     - 436
   * - ``weighted_3``, no partner found
     - 3
     - 12

Cause
-----

The netlist is right, but its ``weighted_2`` flops carry the wrong names. Yosys reads each
unpacked array of the lane as a memory with one word for each index of the first dimension,
so ``weighted_2[c]`` is a 272-bit word of sixteen 17-bit products. Twelve of them are a
12-bit unsigned weight times an unsigned nibble, at most 4,095 x 15 = 61,425, so their top
bit is always 0. The ``memory`` pass inside ``synth`` drops such constant bits from the word
before the flops are mapped. The run-15 synthesis log shows it for both lanes:

.. code-block:: text

    ofe_tile.g_lane[0].u_black.weighted_2: removing const-0 lane 33
    ofe_tile.g_lane[0].u_black.weighted_2: removing const-0 lane 50
    ...
    ofe_tile.g_lane[0].u_black.weighted_2: removing const-0 lane 271

The word shrinks to 260 bits, and each flop is then named after its bit in the narrow word.
Above bit 32 every ``weighted_2`` flop therefore has the name of an RTL bit one to twelve
places lower. The check pairs registers by name, so it compared different bits. In each word
221 names differ, and 3 (84, 152, 220) land on the duplicated sign bits of the signed
products, which the RTL reading does not keep. Every ``weighted_3`` register reads the
misnamed bits, so its next state differs too. The synthesis also merged other arrays into
wider words (``inverse_2`` into one 48-bit word, for example). Those names do not occur in
the RTL at all, and the check paired those registers by function. Only a word that loses bits
in its middle reuses names that the RTL has.

What was ruled out
------------------

We took one lane alone through the flow's generic synthesis (``-booth``, the Kogge-Stone
map, ABC to simple gates) and proved its ``weighted_2`` and ``weighted_3`` flops against
the RTL with Yosys ``equiv_make`` and ``equiv_simple``, with registers matched by name. For
the last two rows the RTL's flops with a constant input were first made constants
(``wreduce``, ``opt_dff``), because the netlists no longer have them. Without that step 96
``weighted_3`` points stay unproven in both rows.

.. list-table::
   :header-rows: 1

   * - lane netlist
     - ``weighted_2`` proved
     - ``weighted_3`` proved
   * - flow as in run 15
     - 64 of 512
     - 0 of 224
   * - the same netlist, its ``weighted_2`` flops renamed back past the dropped bits
     - 512 of 512
     - 224 of 224
   * - flow with the fix below
     - 512 of 512
     - 224 of 224

The first row fails exactly as the check does, one lane's share of the table above. The
second row shows that the synthesized logic, carry trees included, equals the RTL once the
names are corrected, so the fault is neither in the carry mapping nor in how the RTL is
read. Both the flow and the check read the RTL with ``read_slang``, and no cast, sign or
shift of the stage is involved. Scan flops and the clock gate are ruled out too. The lane experiment has
neither, and the check reports no other stage of the same lanes as different, although they
sit behind the same clock gate (``u_lane_gate``) and are scan flops as well.

Two notes of the check remain and are harmless. The 56 ``half_6`` registers without a
partner are bits 1 to 14 of the lower half sum, which the stage-7 shift discards, so
synthesis removes them. The sign bits at 16, 84, 152 and 220 copy bit 15 and are merged.

Fix
---

``flow/scripts/synth.tcl`` now maps the register arrays to flops (``proc``,
``memory_collect``, ``memory_map``) straight after ``read_slang``, ahead of ``synth``. The
constant flops are still removed, but later by the flop passes, which keep the names of the
remaining bits. In the new tile netlist each ``weighted_2`` word lacks exactly the 12
constant bits and the 4 sign copies, and ``opt_mem`` drops no bit lanes any more.
The merged arrays also get the RTL's own names now (``inverse_2[1]``, ``bias_2[1]`` and so
on).

.. list-table::
   :header-rows: 1

   * - synthesis
     - tile cells
     - tile area (um2)
     - tile flops
     - top cells
     - top area (um2)
     - top flops
   * - before
     - 70,828
     - 17,550.1
     - 8,649
     - 87,722
     - 17,547.3
     - 12,859
   * - with the fix
     - 69,804
     - 17,448.6
     - 8,649
     - 87,928
     - 17,582.3
     - 12,849

The tile's "before" netlist is identical to run 15's. The top keeps 10 fewer flops, and its
cell count rises by 0.2%. The differences lie in the warp unit's arrays, which are now named
by the RTL's words, and in a few flops without a name. They were not examined further.

Not done
--------

The tile has not been placed and routed from the new netlist, so the ``rtl`` check has not
been run on a fixed layout, and the ``ofe_tile:rtl`` row stays open until it has. The new
netlists' timing has not been looked at. No RTL was changed, so the bench was not run again.
