Hold and setup ECO trials on the routed tile
============================================

The routed tile (droute.odb of run 15) missed setup at SS and hold at FF in sign-off. We wrote
an eco stage that repairs both on the routed database in one session and routes the changed
nets again. Its repair part ran in full. Its route part did not finish within a 20 GB memory
budget, so it was not adopted in this pass: the flow's eco stage keeps the Vt swaps alone
(steps 1 to 3 below, with cells that the repair sized up given back their own master), and
hold is repaired before routing with a 30 ps margin instead.

The setup loss after routing
----------------------------

The loss from +43.6 ps to -50.3 ps was never real. The +43.6 ps came from timing with no wire
parasitics at all. The old eco stage ran extract_parasitics in its own session and then reported,
but extract_parasitics only fills the database and never annotates the timer. Replayed on
droute.odb in a scratch session that wrote nothing:

.. code-block:: text

    in-session extraction: setup 43.6 ps, tns 0.0 ps, hold -46.4 ps
    Found 79535 unannotated drivers.
    after read_spef: setup -50.3 ps, tns -364.6 ps, hold 0.8 ps

Both figures of the droute row in the run table, +43.6 and -46.4, are reproduced exactly. The
worst path's clock network delays read 411.7 ps at launch and 272.9 ps at capture without wires,
and 544.7 and 371.1 ps on the SPEF.

The clean droute.odb, timed on its own SPEF (extract.tcl), gives -50.3 ps (TNS -364.6 ps) at SS
and -21.9 ps at FF. These are the final stage's and sign-off's figures, so the corrupted wires
of the old eco.odb moved neither. The other candidates were ruled out as follows.

.. list-table::
   :header-rows: 1

   * - session on droute.odb
     - setup SS (ps)
     - hold FF (ps), endpoints
   * - SS and FF, SPEF before the SDC
     - -50.3
     - -21.9, 44
   * - SS and FF, SDC before the SPEF
     - -50.3
     - -21.9, 49
   * - SS alone, either order
     - -50.3
     - (hold at SS +0.8)


Derates are the same 5% in every session, and the clock is propagated in all of them. The order
of the SDC and the SPEF changes only the reference pin of the port budgets
(u_red.weighted_2[0][52] against u_black.inverse_4[0][18]), and with it the hold endpoint count.
The order with the SPEF first gives sign-off's 44, so the stage now reads the SPEF first. The
worst setup paths are register to register in u_red (product_5 to half_6), and the capture
flop's clock arrives about 164 ps before the launch's (534.5 against 370.6 ps).

What the stage does
-------------------

The trial script took these steps:
1. It loads both corners, reads droute.spef for each corner, then the SDC, then the SPEF again.
   The SPEF is read again because a set_load read after it is timed wrongly until it is.
2. It starts incremental global routing before the first edit. A Vt swap without it crashed in
   grt::GlobalRouter::addDirtyNet.
3. It repairs setup by Vt swaps with no parasitics estimated, so every net keeps its extracted
   wire. With estimate_parasitics set first, resizer put placement estimates on each swapped
   cell's nets, and its WNS read -56.4 ps instead of -33.5 ps.
4. It estimates placement parasitics, reads the SPEF again, and repairs hold to 10 ps with 5 ps
   of setup margin. Endpoints the repair leaves get a buffer at the pin (insert_buffer
   -load_pins) and another pass.
5. It legalizes the new and resized cells with every other cell locked, then runs
   global_connect, check_placement and check_supplies.
6. It destroys the wires of every net on a new or resized cell and ends the incremental global
   route.
7. It runs detailed_route and retries after DRT-1231. Antenna repair rounds follow, as in the
   droute stage.
8. The stage fails unless the router's violations and check_antennas are zero and
   design_is_routed holds. It then writes eco.odb.

It used settings eco_hold_margin 10, eco_hold_buffer_percent 1 and eco_hold_buffer
BUFx2_ASAP7_75t_R, which are not in the repository.

Results
-------

The repair part, from the stage's own reports (eco_before.summary, eco.summary):

.. code-block:: text

    [INFO RSZ-0051] Resized 158 instances: 2 up, 0 up match, 0 down, 156 VT
    [INFO RSZ-0032] Inserted 325 hold buffers.
    new and resized cells: 327, max displacement 18.1 u, average 0.0 u
    nets to route again: 641

.. list-table::
   :header-rows: 1

   * - figure
     - droute.odb, SPEF
     - after repair, before route
   * - setup SS worst (ps)
     - -50.3
     - -33.5
   * - setup SS TNS (ps)
     - -364.6
     - -110.1
   * - hold FF worst (ps)
     - -21.9
     - +10.0
   * - cells
     - 82,566
     - 82,891
   * - SLVT share
     - 11.5%
     - 11.7%
   * - utilization
     - 56.44%
     - 56.57%


The right column is the stage's own estimate. It uses the SPEF on untouched nets and placement
estimates on the 641 changed ones. Setup is not closed by Vt swaps. The remaining 7 endpoints
under the 5 ps margin are in u_red.half_6, whose paths are already SLVT throughout. In a trial,
a further sizing pass moved WNS by 0.05 ps and TNS from -110.1 to -88.9 ps. The cause is the 164 ps of skew, which a Vt swap cannot
reach, so the tree or useful skew on those flops is the next step.

The route
---------

The router does not route just the changed nets on a routed database. It goes over the whole
tile again, and its first pass grew past our 20 GB budget in each attempt:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - whole tile, in the stage session, 4 threads
     - 20.8 GB at 20% of pass 0, stopped
   * - whole tile, LEF and snapshot only, MALLOC_ARENA_MAX=2
     - 20.6 GB at about 25% of pass 0, stopped
   * - other nets without guides, snapshot
     - 20.5 GB at about 20% of pass 0, stopped
   * - other nets marked special
     - 16.9 GB, 0 violations, other wires lost


The run-15 droute stage peaked at 23.7 GB at 8 threads, so this route needs about the same.

We also tried routing the 641 nets alone, with every other net marked special for the route.
That ran to 0 violations at 16.9 GB, after two fixes. The guides of the special nets had to be
set aside (DRT-0218). The stored access points had to be removed (a crash in
updateDbAccessPoints). But the router destroyed the regular wiring of all 78,620 special nets
(design_is_routed listed exactly that many). Its shape query also showed that this wiring had
never been an obstacle (M2 held 75,429 shapes, the same count as with no routing loaded). That
method is wrong, and we took it out of the script.

The route part of the trial script was the whole-tile route that ran without errors to 20% of
pass 0 (0 violations) before the memory stop. It must run where the droute stage can, with
about 24 GB.

Not checked
-----------

- The stage has not been run to the end. There is no eco.odb, no eco.spef, no final.odb and
  no signoff run (build/so_slack was not made).
- Timing after the route, drt::check_drc windows, check_antennas and design_is_routed on a
  finished database were not run.
- The DRT-1231 retry and the leftover-hold insert_buffer round have not run. Hold repair left
  no endpoint, and the router never stopped with DRT-1231.
- Hold after repair is an estimate: +10.0 ps at FF in the stage, and +22.9 ps at SS in the
  trial. Flat timing with the top was not run.
- The top was not run with this script. It shares the script, and its settings have the same
  three new entries.
- run 15's droute.spef lost the pins of the scan_en tree nets, which shared names with their
  buffers (STA-1652, more than 1,000 lines). The tree buffers' nets are now named apart when
  they are made, and extract.tcl stops on any such clash.


The eco stage of run 25
-----------------------

Run 25 is run 23's routed tile (droute.odb and its SPEF, unchanged) through the eco stage
that now lands in the flow (flow/scripts/eco.tcl). It repairs setup by Vt swaps and sizing on
the extracted wires, frees the test controls for a slew repair, repairs hold to 12 ps at FF
with 5 ps of setup kept, and legalizes the new, resized and reconnected cells with every
other cell held. Three attempts failed before it ran through:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - change
   * - 1
     - ``repair_timing`` swapped the pins of 7 cells (RSZ-0043), which the stage did not count
       as changed, so their old wires would have stayed on the wrong pins
     - ``-skip_pin_swap``, and a cell counts as changed when its master or any connection does
   * - 2 and 3
     - routing only the 6,813 changed nets stopped in the router's third pass with DRT-1231,
       each time on an untouched flop (``u_black.difference_7[0][8]``, then
       ``u_black.inverse_2[0][6]``) whose pin had no access point once its wire was ripped up;
       destroying that cell's wires and routing again met the next one
     - every signal wire is destroyed and the whole tile routed again on the kept guides
   * - 4
     - ``check_placement`` failed on padding after the new cells were legalized with a site
       clear on both sides (DPL-0011)
     - the flow's own right-side padding

The fourth attempt ran in about 35 minutes at 8 threads and 25 GB, most of it the route:

.. code-block:: text

   [INFO RSZ-0051] Resized 27 instances: 4 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0038] Inserted 230 buffers in 132 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 3022 new, resized or reconnected cells, 11983 signal pins on them
   [INFO DRT-0199]   Number of violations = 17204.   (pass 0)
   [INFO DRT-0199]   Number of violations = 15.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 final
     - run 25 repair estimate
     - run 25 final
   * - setup SS (ps)
     - -24.7
     - -15.2
     - -19.7
   * - hold FF (ps)
     - -22.8
     - +12.0
     - +7.1
   * - slew pins over 160 ps (SS)
     - 510
     - -
     - 10
   * - router violations
     - 0
     - -
     - 0

Setup still misses on five u_red paths. Each runs from a flop clocked at about 505 ps
(``inverse_4``, ``product_5[1][254]``) to one clocked at about 410 ps (``product_5``,
``half_6``), and a Vt swap can't reach that 95 ps of skew. The capture flops have 375 to
528 ps to spare on their own paths out and over 100 ps of hold at their inputs, so a trial
on the final database (timing only, nothing written) put BUFx4 delay buffers at their clock
pins, one or two each on nine flops: setup went from -19.7 to +5.7 ps, and the worst hold
anywhere to -2.3 ps, which the stage's hold repair then takes. The eco stage now does this
before its slew and hold repairs, on flops that are on no port path, and its slew margin is
20 ps, since the full route left 10 pins up to 13 ps over the limit at 10 ps. That stage has
not run yet.

Useful skew and the port-register move (run 27)
-----------------------------------------------

Run 27 ran the eco stage again on run 23's routed database with the three additions. The
late port register moved to a leaf 70 ps earlier, and seven capture flops got eight delay
buffers at their clock pins:

.. code-block:: text

   port clocks: 313 registers, mean arrival 422.5 ps
   port clocks: g_lane[0].u_red.product_5[0][262]$_DFF_P_ from 476.4 to 406.1 ps on clknet_leaf_45_clk_regs
   useful skew: 8 buffers on 7 flops
   [INFO RSZ-0038] Inserted 383 buffers in 222 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 4286 new, resized or reconnected cells, 17735 signal pins on them

The full route again ended at 0 violations (17,354, 2,016, 1,264, 35, 2, 2, 0 by pass).

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 final
     - run 27 repair estimate
     - run 27 final
   * - setup SS (ps)
     - -19.7 (5 endpoints)
     - -3.9
     - -10.4 (2 endpoints)
   * - hold FF (ps)
     - +7.1
     - +12.0
     - +8.6
   * - slew pins over 160 ps (SS, flow's report)
     - 10
     - -
     - 2, both on clock nets

The worst path left, ``inverse_4[0][2]`` to ``product_5[0][185]``, was above the 5 ps margin
when the useful-skew step looked at it, and the slew repair that follows it then buffered
one of its nets, so it got no delay buffer. The step belongs after the slew repair. The two
slew pins are the clock pin of ``g_state_bank[1]`` (164.3 ps) and a clock buffer's input
(162.0 ps), on tree nets that the slew repair leaves alone.

Sign-off of run 27 found that the port-register move was wrong. Its equiv check failed on
one register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 8649 registers' next states differ from the synthesised netlist: g_lane[0].u_red.product_5[0][262]

The step had picked ``clknet_leaf_45_clk_regs``, a leaf of the ungated tree, for a register
below ``u_lane_gate``, so the register lost its clock enable. Its clocks check met the port
skew for the same reason, and that pass does not count. The step (flow/scripts/port_clock.tcl)
now takes only leaves that hang from the same gate or port as the register's own. A
timing-only trial of the corrected step on run 23's final database found no such leaf more
than 4.7 ps earlier (476.4 to 471.7 ps against a 422.5 ps mean), so the port skew is open
again and needs a change in the tree itself. The corrected step has not run in the stage.

Run 28
------

Run 28 ran the eco stage with both corrections on run 23's routed database. The
port-register step found no earlier leaf below the register's own gate worth the move
(476.4 to 471.7 ps against a 422.5 ps mean), and the useful-skew step, now after the slew
repair, put eight buffers on eight flops. The route again ended at 0 violations. The final
stage's own figures, on its extraction:

.. code-block:: text

   wns_ps 3.0
   tns_ps 0.0
   hold_ps 0.3
   g_state_bank[1].u_state.u_ram/clk     160.00  163.89   -3.89 (VIOLATED)
   clkbuf_5_1__f_g_lane[0].u_black.clk/A  160.00  160.67   -0.67 (VIOLATED)

Setup is met at SS in the flow's own timing, and hold at FF by 0.3 ps. The two clock-net
slew pins and the port skew of run 25 remain. The sign-off run of run 28 had not finished
when this record was written, so none of its checks is reported here.

Its sign-off run (with ``--record``) then finished: equiv, rtl and slack pass outright and
failed only on their now stale pending rows, which are removed; clocks (port skew) and
electrical (two clock-net slew pins) stay open.

Run 29: clock-net slew and the port register
--------------------------------------------

Run 29 built the tile again from synthesis on a new machine. Every stage up to the detailed
route repeated run 23 exactly (global route -41.4 ps, -567.1 ns TNS, +1.4 ps hold, 80,609
cells; detailed route 0 violations), so the eco stage met the same database as runs 25 to 28.
The stage has two additions (flow/scripts/clock_slew.tcl and a change to
flow/scripts/port_clock.tcl):

* a clock net whose loads see more than 140 ps on the extracted wires gets a larger driver,
  one size at a time up to BUFx24, as long as the driver's own input net stays within 140 ps
  or its slew before. A net with one load that is still over and whose driver stands more
  than 20 um from it has the driver moved half way towards the load, pushed out of any macro.
  A trial on global-route estimates showed that the largest driver takes only 7 to 8 ps off,
  since most of the slew is in the wire;
* the port-register step also offers the nets above the register's own leaf, up to its gate,
  and stops at inverters, so that a candidate always has the register's own polarity and gate.
  A moved cell now counts as changed, so that it is legalized.

.. code-block:: text

   clock slew: clkbuf_5_1__f_g_lane[0].u_black.clk/A from 155.2 to 148.3 ps, clkbuf_4_0_0_g_lane\[0\].u_black.clk BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   clock slew: g_state_bank[1].u_state.u_ram/clk from 163.8 to 155.8 ps, sram_clock_tap_5 BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   clock slew: g_state_bank[1].u_state.u_ram/clk at 155.8 ps, sram_clock_tap_5 moved from (105.1, 45.0) to (83.1, 37.1) um
   clock slew: g_coef_bank[0].u_coef.u_ram/clk from 161.4 to 155.5 ps, sram_clock_tap_0 BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   clock slew: g_coef_bank[0].u_coef.u_ram/clk at 155.5 ps, sram_clock_tap_0 moved from (23.0, 36.9) to (60.0, 79.4) um
   port clocks: 313 registers, mean arrival 422.6 ps
   port clocks: g_lane[0].u_red.product_5[0][262]$_DFF_P_ from 473.6 to 427.9 ps on clknet_5_0__leaf_g_lane\[0\].u_black.clk
   useful skew: 8 buffers on 8 flops
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 4277 new, resized or reconnected cells, 17722 signal pins on them

The larger u_black tree buffer made its branch earlier, and the late port register then found
a leaf of its own gate 46 ps earlier, where run 28 had found none nearer than 4.7 ps. The full
route ended at 0 violations (17,142, 2,016, 1,314, 33, 0 by pass).

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (flow's final)
     - run 29 (sign-off)
     - limit
   * - setup, func SS (ps)
     - +3.0
     - +9.6
     - 0
   * - hold, func FF (ps)
     - +0.3
     - +3.0
     - 0
   * - clock-net pins over the slew limit
     - 2 (163.9 and 160.7 ps)
     - 0
     - 160 ps
   * - port-register skew (ps)
     - 54.1 (run 25's sign-off)
     - 21.9
     - 48.1
   * - clock-pin slew at TT (ps)
     - -
     - 42.7
     - 60
   * - router violations
     - 0
     - 0
     - 0

The sign-off run with ``--record`` passed every check that applies to the tile, 28 of them
(SIGNOFF PASS). A first run had failed only on the two pending rows of clocks and electrical,
which nothing failed under any more, and those rows were removed before it. The moved
drivers' new wires were judged only by that run; the eco stage itself cannot time them before
the route.

Clock nets rebuffered for the 90 ps limit (run 31, not landed)
---------------------------------------------------------------

The project's clock tree check found six clock pins of run 29 over the SDC's 90 ps limit
(record "Own checks on the routed levels", section "Tile run 29"). Run 31 tried the eco stage
on run 29's routed database with the clock-net step aimed at 80 ps instead of 140 ps, and with
two more moves for a net that a larger driver does not bring under the target: a single far
load (an SRAM clock) got its driver and BUFx12 repeaters spread along the way from the driver
above, one every 40 um, and a net with several loads got a copy of its driver for the half of
its loads on the far side. The change was tried in a separate build folder and is not in the
flow.

.. code-block:: text

   clock slew: g_coef_bank[0].u_coef.u_ram/clk at 155.5 ps, 180 um from the driver above, sram_clock_tap_0 moved and 3 repeaters
   clock slew: clkbuf_5_1__f_g_lane[0].u_black.clk/A at 148.3 ps, clkbuf_4_0_0_g_lane\[0\].u_black.clk split over its 3 loads
   clock slew: 5 drivers sized, 6 nets rebuffered, 0 left over 80 ps
   useful skew: 12 buffers on 12 flops
   [INFO RSZ-0032] Inserted 192 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 31
   * - setup at SS, final stage (ps)
     - +9.6
     - -54.1
   * - hold at FF, final stage (ps)
     - +3.0
     - +0.4
   * - clock pins over 90 ps, SS (own check)
     - 6, worst 126.8 ps at an SRAM clock
     - 4, worst 112.9 ps at ``clkbuf_4_1_0_g_lane[0].u_black.clk/A``
   * - router violations
     - 0
     - 0

The SRAM clock came under the limit, but the trial failed on both counts that matter. The
stage's own estimate after its repairs read +4.7 ps, and the final stage -54.1 ps on
``u_red.inverse_4`` to ``u_red.product_5`` paths: the split and resized u_black branches clock
those capture flops earlier, and inside the stage the rebuffered nets were timed on the old
extraction of their names, so neither the setup repair, which ran before the step, nor the
useful skew after it saw the change. The same stale wires let the input-net guard pass a
BUFx24 whose input net then read 112.9 ps. Any such move has to be judged on new wires, so
it belongs in the clock stage, where the tree is still timed on estimates, with a margin for
routing, or in an eco round that extracts again before it repairs. Run 29 stays the tile's
build, and the six pins stay open.

Run 38: run 29 built again on a new machine
-------------------------------------------

Run 38 built the tile from synthesis at commit ``82215df`` on a new machine, eight threads
for each OpenROAD stage. The tile's RTL and settings are those of run 29; the shared scripts
have since gained the trim's slew and hold steps and the global route's iteration setting,
neither of which acts on the tile. Every figure repeated run 29: global route -41.4 ps,
-567.1 ns TNS, +1.4 ps hold on 80,609 cells; detailed route 0 violations; the eco stage
changed the same 4,277 cells (17,722 pins) and its full route went 17,142, 2,016, 1,314, 33
and 0 violations by pass; the final stage read +9.6 ps setup and +3.0 ps hold at FF, and
the trim swapped nothing. Its views were released to ``views/ofe_tile`` for the top.

The leaf split that came in for the top (``clock_split_gap``, commit ``7ba170b``) changed
``flow/scripts/backend.tcl``, an input of the tile's stages from scan on, while the tile's
detailed route ran; its eco and final stages ran with the new script. The tile sets no gap,
so its code path is the one before. To check this the
tile's clock stage ran again on run 38's scan database with the new script: its clock,
balance and summary reports were the same byte for byte, and its database differed in one
inverter's orientation (the detailed placer mirrored 20,899 cells against 20,900 in the
build, where the split code is not reached, so OpenROAD's mirroring step does not always
repeat itself). A ``make`` then began the tile again from scan and was stopped in global
route; the scan, clock and hold databases in the build folder are from that restart, the
later ones from run 38, and the stamps were brought up to date by hand.

The sign-off command ran on run 38 with ``--record`` and every check (six jobs, 36 minutes,
drc on 58 of 286 windows): ``SIGNOFF PASS``, 28 checks pass and the rest do not apply to a
block. Its figures are run 29's but for the block period, 6,577 cycles against 6,579, which
the bench measures through the top with the receive side's write register. The electrical
check still passes under the pending 'tool:' row, whose clock-path limit its STA does not
check; the project's clock tree check on run 38 reads run 29's six pins over 90 ps at SS
(worst 126.8 ps) and one at FF, and its cell mix check run 29's 14.3% SLVT and 3.70% hold
buffers.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 420 s
   PASS  clocks       10 of 10 items passed, 933 s
   PASS  drc          3 of 3 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2136 s
   figures: bench_block_cycles=6577 synth_cells=69796 die_area_um2=27015 core_area_um2=26650 cell_area_um2=10713 wire_length_um=4.2331e+05 power_mw=78.592 period_ns=0.962 setup_slack_ns=0.009649 hold_slack_ns=0.003006 timed_endpoints=36562 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS ofe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
