Top through the power grid
==========================

The top was placed on the views of the fifth placed tile (216.76 x 127.17 um), which are
estimates from an unrouted tile with ideal clocks. Its own logic came to 124,684 cells at
synthesis, with Booth multipliers, four to seven times the plan's 17,000 to 24,000.

At the floorplan, with ideal wires:

.. code-block:: text

   wns_ps -451.7
   tns_ps -639.6
   hold_ps -0.4
   cells 133900
   slvt_share 0.097
   std_area_um2 17771.6

Global placement with two timing-driven passes had not finished its first after 20
minutes, and with one pass it was still buffering after 40 minutes, so the top has no placed
timing yet. The die is 534.60 x 334.26 um (1.599:1) with a 100 um spine, tile channels of 9.63 um and a
south strip of 69.2 um. The worst path at the floorplan cannot be met by placement. ``hresetn`` enters the ``clk`` domain's synchronizer
(``u_regs_core.u_fabric_sync``) straight from the port. The port carries its AHB-Lite budget
of 1,250 ps after ``hclk``, and the crossing's ``set_max_delay 962 -ignore_clock_latency``
counts that external delay too, so the path misses by about 450 ps however short the wire
is. A register on ``hresetn`` in the ``hclk`` domain ahead of the synchronizer would start
the crossing at a flop, as every other crossing does. This is for the RTL owners to decide,
since it adds a cycle of ``hclk`` to the fabric reset's way into the core.

Not run: clock trees, routing, shift mode in the flow. The link registers' regions bind the
legalizer only (see the flow document).

Top on the committed RTL, without timing-driven placement
---------------------------------------------------------

Run 9 took the top from synthesis of the committed RTL (138,027 cells with the 32-entry
receive queue) to global placement on the same saved tile views. Global placement for
wirelength and routability alone took 6 minutes, against more than 40 for the
timing-driven pass. Electrical repair was left out, because ``repair_design`` had made no
progress in 18 minutes on 126,048 nets, so the placed slack below has no buffering at all
and says little beyond where the long wires are.

.. code-block:: text

   wns_ps -1260.8
   tns_ps -2270870.3
   hold_ps 26.6
   cells 147233
   slvt_share 0.125
   std_area_um2 19521.8

Detailed placement failed twice. With the link registers' regions it stopped with a
segmentation fault in ``dpl::Opendp::placeGroups``, so the regions are off at the top. Without
them, 15 cells that global placement had pulled into the rowless tile channel found no site
within 500 sites and 100 rows; with a wider search they were placed, and then the placement
check failed on 227 tap and edge cells outside the rows:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (227).
   [ERROR DPL-0033] detailed placement checks failed.

The cells named are the floorplan's ``PHY_EDGE_ROW_*`` and ``TAP_TAPCELL_ROW_*`` cells of
short row segments, for example ``PHY_EDGE_ROW_735_1_1_Left_2837`` at (0.54, 198.99) um,
in the west end of the channel between the upper and lower left tiles. ``cut_rows`` and
``tapcell`` run after the tiles are placed, so the fault lies in how those short segments
beside the tiles' halos are cut, which we have not yet traced. The layout picture of the top is therefore drawn from the
global placement. The die is 534.60 x 334.26 um (1.599:1), with most of the top's logic in
the 69 um strip along the south edge and in the spine between the SRAM columns.

Top placed and repaired
-----------------------

Run 12 took the same netlist (138,027 cells, 22,051 scan flops) and tile views as run 9
from the floorplan to a legal placed database, with ``repair_design`` on and one
timing-driven pass of global placement.

The failing tap and end cells were not in short rows. ``cut_rows`` cut the rows with the
1.08 x 0.54 um halo, and then ``tapcell`` cut them again with its own default halo of 2 um,
so the rows stood 2 um off every macro (``ROW_735_1_1`` is a segment cut twice). Neither
cut looks at placement blockages, so the 30 rows of each tile channel ran under the hard
blockage that was meant to keep the channel clear. Their taps and end caps were placed
there, and the legalizer counts every cell under a hard blockage as outside the rows. The
floorplan now gives ``tapcell`` the macro halo and cuts the rows only there, and the channel
blockages are gone, so every row segment is open to cells. The left channel needs its rows
in any case, for the port buffers and the repeaters of the west pins' nets on their way to
the spine. The detailed placer's reach is back at its default of 500 sites and 100 rows
(27 um each way).

``repair_design`` was slow because of ``scan_en``. After the scan swap it is one net of
22,058 pins: 22,051 SE pins, two clock gates and the four tiles, whose ``scan_en`` pins carry
10.5 pF each in the views. A trace of the stalled run showed repair in
``EstimateParasitics::updateParasitics``, building the Steiner tree of a huge net again after
each resized flop. Marking ``scan_en`` dont_touch was not enough (repair stalled in the same
place on a trial), so the flow now builds a buffer tree for it (919, 39 and 2 ``BUFx4f`` in three
levels) after the first placement pass, and gives each tile pin a buffer of its own on a net
that repair leaves alone. On run 9's placement ``repair_design`` then ended in 264 s at 4
threads. Two more faults showed up in the placement stage. ``buffer_ports`` picked
``HB3xp67`` delay cells, because the kit's barred sizes were only applied in synthesis.
Repair also left ``scan_en`` and ``test_mode`` at their 2 ns slews, because the functional SDC
ties them to 0 and constant nets are skipped. The first placed run still had 15,500 slew
violations, nearly all of them on SE pins. The second bars the x1p and xp sizes, buffers the
ports with ``BUFx2`` and lifts the case analysis for repair only:

.. code-block:: text

   [INFO RSZ-0027] Inserted 15 BUFx2_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 265 BUFx2_ASAP7_75t_R output buffers.
   [INFO RSZ-0034] Found 1080 slew violations.
   [INFO RSZ-0038] Inserted 2502 buffers in 1080 nets.
   after repair_design: 55 slew, 0 capacitance violations
   Total Placement Failures:          0
   max displacement           64.5 u

With the tree in place the timing-driven pass ended. Of the stage's 35 minutes, its
``repair_design`` took about 5 and the rebuffering of all 127,529 driver pins that follows
it about 20:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -1.25e-09
   [INFO GPL-0107] Timing-driven: repair_design delta area: 656.803 um^2 (+3.05%)

.. list-table::
   :header-rows: 1

   * - quantity
     - run 9
     - run 12
   * - floorplan, grid, global placement, placement (4 threads)
     - not timed at 4 threads; global placement 6 min
     - 37 s, 136 s, 2,088 s, 258 s
   * - global placement
     - wirelength and routability
     - one timing-driven pass at 30% overflow
   * - ``repair_design``
     - off (no progress in 18 min)
     - on, 1,080 nets repaired
   * - detailed placement reach
     - 3,000 x 400 um
     - 27 x 27 um
   * - placement check
     - 227 taps and end caps outside the rows
     - passed
   * - WNS, TNS at SS (ideal clocks)
     - -1,260.8 ps, -2,270.9 ns (global placement)
     - -498.2 ps, -173.5 ns (3,198 endpoints)
   * - worst ``clk`` path
     - -1,260.8 ps in ``u_warp``
     - -358.7 ps, AXI into ``u_tgt0``
   * - hold
     - 26.6 ps
     - 43.8 ps
   * - cells, standard-cell area, utilization
     - 147,233, 19,522 um2, 31.9%
     - 153,690, 20,968 um2, 34.3%
   * - SLVT share
     - 12.5%
     - 6.0%

The worst placed path is still ``hresetn`` to ``ahb_hresp`` (-498.2 ps) and to
``ahb_hreadyout`` (-452.6 ps). It is a combinational path from a west pin through
``u_regs`` in the spine and back, 14 cells deep, and the two AHB-Lite budgets leave it
75 ps of the 2,500 ps period, so only the RTL (a registered response) or the budgets can
close it. In ``clk`` the worst paths start at one flop of the AXI master in the south strip
(``_245504_`` at (379, 30) um), fan out through 42 loads and about 15 levels of
logic into ``axi_tgt_wdata`` and then cross about 250 um to the write data of
``u_tgt0`` and ``u_tgt1`` in the west SRAM column. Three repeaters, a ``BUFx24`` and the last
wire take about 220 ps of that path. The warp unit's paths no longer lead. These areas are being cut,
so setup repair stayed off.

The 55 slew violations left are the four tile ``scan_en`` nets (41 to 44 ns, by the tiles'
10.5 pF) and the 47 buffers behind one ``TIELOx1`` (``_245509_``, 560 to 700 ps). Both are
constant in the functional mode.

Not checked or still open: ``check_floorplan`` on the placed database fails on supply pins
on M8 and on the empty link strips. Both failures were already there on run 9's global
placement. The link regions stayed off, and the cause of the ``placeGroups`` crash was not
looked for. The timing-driven pass ran before the x1p and xp sizes were barred, and one
``HB1xp67`` is left from it. The tile's views will need a buffered ``scan_en`` in the tile.
Shift-mode timing, clock trees and routing were not run, and no routing congestion was
measured beyond the placer's estimate (weighted congestion 1.069).

Top placed with the new units
-----------------------------

Run 16 placed the top with the smaller warp unit and AXI master, the AHB-Lite response from
registers alone, the ``scan_en`` tree and setup repair by Vt swaps and sizing, on tile views
written from the placed tile of this pass. The netlist fell from 138,027 to 87,722 cells
at synthesis, and timing-driven global placement took 17 minutes instead of 35. Placed at SS
with ideal clocks, the top reached -1.2 ps (TNS -3.3 ps). The worst paths now run from the
AXI receive stage into the target window's write data, and from the row cache into its
address, 20 to 27 cells deep.

.. code-block:: text

   wns_ps -1.2
   tns_ps -3.3
   hold_ps 27.8
   cells 105205
   slvt_share 0.056

Run 17 took this placement into the clock-tree stage and showed that the top cannot be
balanced to a tile view written before the tile's own tree. That view gives the tile's clock
pin a ``max_clock_tree_path`` of 22,460 ps, the unbuffered clock net of 8,651 flops, and the
tree builder matched it with 6,609 delay buffers in front of the top's registers:

.. code-block:: text

   [INFO CTS-0036]  inserted 6609 delay buffers
   1340.3         network latency u_tile1/clk
          24279.3 network latency u_axi.u_rx.previous[37]$_DFF_P_/CLK

The input and output budgets follow the mean clock arrival, so every port path failed with
it. We stopped the run there. The top's tree must be built on the views of the routed tile,
which the Makefile now takes by default.

Not run on the top yet: a clock tree on the routed tile's views, routing, and the shift mode
in the flow.

Top clock tree on the routed tile's views
-----------------------------------------

Run 18 placed the top again on the views of the routed tile (run 15), whose clock pin now
declares an insertion of about 0.4 ns, and reached -2.8 ps placed. Its clock-tree stage built
the trees with 181 delay buffers instead of 6,609. The registers' mean clock arrival is
889 ps at SS, the tiles' clock pins are reached at 283 ps, and the top's registers spread to
988 ps. Setup repair left these paths:

.. code-block:: text

   -495.1      5  rst_n -> u_regs.u_core_reset_sync.stage1$_SDFF_PN1_/D
   -266.6      1  u_axi.u_rx.desc_mem[7][1]$_DFFE_PP_/QN -> scan_out[18]
   -199.6      0  scan_in[19] -> tile_ld_coef[382]$_DFFE_PP_/SI
   -131.2      7  scan_in[14] -> u_tile3/scan_in[2]

All of them are constraint faults rather than logic. The ``rst_n`` input has the AXI budget
against the mean clock arrival, and its path into the ``hclk`` synchronizer is bounded by a
``set_max_delay`` of 962 ps that counts that arrival as well, so 1,274 ps are spent before
the pin. The scan ports carry functional budgets of 385 and 404 ps, while functional mode holds
``scan_en`` low and no data passes the scan multiplexers; the chains end wherever the
location order leaves them, far from the west pins. The next run needs the reset bound taken
from the pin alone and the scan ports' functional paths answered by the mode, each with its
reason. Hold after the tree was -217.9 ps. The hold stage (run 20) found 5,493 endpoints, inserted
2,582 buffers before its 8% budget ran out, and left -184.1 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 5493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2582 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   -184.1  rst_n -> u_rst_sync.stage1$_DFF_P_
   -139.4  u_warp.line[44][21]$_DFF_P_ -> cfg_alpha[3]$_DFFE_PP_ (scan path)

The scan paths between registers that the location order puts side by side see the full
700 ps spread of the top's tree, so the tree's balance comes before any further hold repair.

Top to global and detailed route on run 22's tile (run 24)
-----------------------------------------------------------

Run 24 built the top from synthesis on the views that run 22's tile wrote from its global
route checkpoint, with the constraint fixes of commit ``0aa59cb`` (the ``hclk`` synchronizer
of the core reset fed from the reset pipeline, scan ports without functional budgets), the
clock tree of the record "Tile clock tree" with the gated-branch balance, and the scan
stage's repair of the chains' nets. The stages up to the clock tree ran under ``make`` with
the scan ports at 0 ps in functional mode; the SDC then took the token 100 ps that sign-off's
sdc check asks for, and because that SDC is an input of every stage, the stages from the
hold repair on were run by hand with ``make``'s environment (``TILE_VIEWS`` pointing at run
22's views).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - note
   * - place
     - -17.7
     - -0.083
     - +35.0
     - 104,530
     - ideal clocks
   * - scan
     - -36.9
     - -1.602
     - +6.5
     - 104,652
     - 21 chains, 142 repair buffers on their nets
   * - cts
     - -53.7
     - -0.660
     - -158.4
     - 106,289
     - registers' mean arrival 820 ps, SRAMs 784 to 850 ps
   * - hold
     - -52.0
     - -1.201
     - -45.1
     - 120,419
     - 7,449 hold buffers on 7,110 endpoints, RSZ-0064
   * - groute
     - -264.7
     - -14.844
     - -210.7
     - 120,419
     - no overflow, no repair rounds

The balance step delayed the warp unit's main gate and two AXI gates by one buffer each and
left the rest within half a step of the ungated registers' 836 ps. The SRAM taps at the top
land on trunk buffers up to 500 ps early, so their chains ran to 15 and 17 buffers (the top's
chain limit is now 20). After the tree the worst paths are the crossings between ``hclk``
and ``clk`` (``clamp_count`` to ``u_regs.clamp_reg``, ``handover_width`` to ``cfg_width``),
which run from the west pins' registers to the spine under the 962 ps bound.

The first global-route repair round stayed in ``repair_design``, which runs on one thread,
for over 25 minutes on 113,000 nets, so we stopped it and routed the top without repair
rounds. The global route met no overflow. Its parasitics put setup at -264.7 ps and hold at
-210.7 ps, both far worse than after the hold stage. The detailed route, at four threads,
took about 20 minutes an iteration and 33 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 15941 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 2322 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 1397 violations.

The route went on to 25 iterations and ended with 5 violations, and the final stage, the
GDS and a sign-off run without drc and mutants followed (signoff/pending lists each miss).
The final stage's figures on its own extraction:

.. code-block:: text

   wns_ps -260.7
   tns_ps -12448.2
   hold_ps -196.1
   route_violations 5

Reading the result
------------------

The worst path runs inside the warp unit, from ``u_linearize.s7_ix[8]`` to
``s8_xx_rows[12]``. Its NOR2x1 at (280.9, 194.7) drives 21 fF to loads at x = 302.9 and
327.0, because ``u_flow_out.u_ram`` (x 284.9 to 301.6, y 116.7 to 200.7) stands between
them and the route goes round it. Placement estimated the net as a straight 22 um run, so
the path looked 200 ps better at the hold stage than at global route. The spine's logic is
placed on both sides of its SRAM columns, and that is the cause of most of the loss from
the hold stage to global route.

The clock tree is the other cause. The tree builder treats the 24 clock gates under
``clk`` as macros, builds a register tree and a macro tree and delays the registers to the
gates' own subtrees. With the warp unit's gates nested two deep, the registers' mean arrival
came to 831 ps, spread from 667 to 905 ps, and the tiles' pins at 296 ps. The 240 ps spread
is what the 7,449 hold buffers paid for. A trial on the same scan database with the tiles'
clock pins taken off the tree builder's net (tapped from the port and balanced afterwards,
flow/scripts/block_clock.tcl) left the registers at 785 ps, so the depth comes from the
nested gates and not from the tiles.

Not run on run 24: drc, mutants, flat timing and the top's own checks.

Worst paths of run 24
~~~~~~~~~~~~~~~~~~~~~

The final stage's worst setup paths at SS (``final.paths.rpt``) are the warp unit's
linearization, from one flop of ``s7_ix`` into the ``s8_xx_rows`` products:

.. code-block:: text

    slack_ps  depth  startpoint -> endpoint
      -260.7     14  u_warp.u_linearize.s7_ix[8]$_DFF_P_/QN -> u_warp.u_linearize.s8_xx_rows[12]$_DFF_P_/D
      -237.3     14  u_warp.u_linearize.s7_ix[8]$_DFF_P_/QN -> u_warp.u_linearize.s8_xx_rows[13]$_DFF_P_/D
      -231.6     14  u_warp.u_linearize.s7_ix[8]$_DFF_P_/QN -> u_warp.u_linearize.s8_xx_rows[39]$_DFF_P_/D
      -104.4     13  u_warp.fifo_read[1]$_SDFFE_PP0P_/QN -> u_warp.line[64][19]$_SDFF_PN0_/D
      -103.9     20  u_warp.u_linearize.s8_xx_rows[33]$_DFF_P_/QN -> u_warp.u_linearize.s9_qxx[17]$_DFF_P_/D

The worst of them, from ``final.setup.rpt``:

.. code-block:: text

   Startpoint: u_warp.u_linearize.s7_ix[8]$_DFF_P_
   Endpoint: u_warp.u_linearize.s8_xx_rows[12]$_DFF_P_
                         718.6  718.6   clock network delay (propagated)
        29   45.6   42.6   57.0  881.9 v place12489/Y (BUFx10_ASAP7_75t_L)
         2   22.8  363.6  224.5 1106.4 ^ _128873_/Y (NOR2x1_ASAP7_75t_R)
         3   28.1  236.3  103.8 1434.6 ^ _128893_/Y (MAJx2_ASAP7_75t_R)
                              1912.4   data arrival time
                         671.7 1633.7   clock network delay (propagated)
                          69.3 1674.0   clock reconvergence pessimism
                              1651.6   data required time
                              -260.7   slack (VIOLATED)

The NOR2x1 alone takes 224.5 ps. It stands at (280.9, 194.7) um, west of
``u_flow_out.u_ram``, and both its loads stand at x = 302.9 um, east of it. In the routed
database its net runs north along the SRAM column's west side to y = 242 um, crosses over
``u_flow_in.u_ram`` and comes back south, about 115 um of wire for a 22 um distance. In
``hclk`` the worst path is ``u_regs.data_word`` to the ``ahb_hreadyout`` port (-65.7 ps), with
its 1,100 ps output budget.

Routing congestion of run 24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/ofe_top_congestion.png

``make doc/images/ofe_top_congestion.png`` routes run 24's ``groute.odb`` again with the
stage's options, on run 22's tile views as run 24 was, and draws OpenROAD's routing heat map
(0.57 um global-route cells, with the SRAMs and tiles grey because the heat map counts their
obstructed tracks as used). The route took 3 minutes 19 s at two threads and met no
overflow, with 15.7% of the derated tracks in use (25.1% on M3, 23.0% on M2, 4.3% on M7).

Outside the blocks the cells average 51%, and 1.3% of that area is over 90%. The busiest
place is the 10 um strip between the east SRAM column and the east tiles (x 301.6 to
311.6 um, y 130 to 210 um), where up to 47% of the cells are over 90%, and the worst path's
net comes back south through its upper end. Next are the strip between the west tiles and the west SRAM column near the tile channel (x 211.6 to 221.7 um,
y 180 to 190 um), the west tile channel next to the spine (x 160 to 211.6 um,
y 189.1 to 198.7 um) and the corner where the spine opens into the south strip beside
``u_tile2`` (x 200 to 220 um, y 50 to 70 um). The south strip away from the spine and the
east tile channel are mostly at 30 to 55%.

Static IR drop of run 24
~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/ofe_top_ir.png

``make doc/images/ofe_top_ir.png SIGNOFF_DIR_ofe_top=...`` draws the voltage files of the ir
check of the top's sign-off run on run 24 (VDD and VSS, 1 um bins, each at its worst node,
SRAMs and tiles grey). Both nets are fed at the 180 feed points under the bumps, and both
pass the top's 2.4% share of the budget, VDD by 0.02 points:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - place
     - mean drop
   * - VDD
     - 16.63 mV (2.38%)
     - ``u_ref1.u_ram`` pin, (297.5, 305.9) um
     - 2.68 mV
   * - VSS
     - 13.54 mV (1.93%)
     - ``u_ref0.u_ram`` pin, (225.8, 305.5) um
     - 4.33 mV

Both worst drops are at the supply pins of the reference SRAMs at the north end of the spine,
and the drop falls off from there along the spine to the south. In the south strip VSS
reaches 9.2 mV under the warp unit's clock buffers (``clkbuf_leaf_74_u_warp.shift_clk`` at
(294, 14) um) while VDD stays below 4.2 mV. The top's grid sees each tile only at its supply
pins, which drop by less than 0.6 mV, so the tiles are empty on the map.

Top with the tiles tapped from the port and chains by clock gate (run 26)
-------------------------------------------------------------------------

Run 26 rebuilt the top from synthesis with the fixes that run 24's reading called for. The
core busy level crosses into ``hclk`` from a flop of its own, the SRAMs of a column stand
0.576 um apart, the tiles' clock pins leave the tree builder's net and are tapped from the
port (flow/scripts/block_clock.tcl), each scan chain takes one clock gate's flops after
another, and global route gets one repair round of setup alone. It ran under ``make`` with
``TILE_VIEWS`` on run 23's tile views, since run 25's tile was still in its eco stage. Run 25
left the tile's LEF unchanged and moved its Liberty clock-tree paths by 1 to 3 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - note
   * - place
     - -24.1
     - -0.099
     - +41.4
     - 105,098
     - ideal clocks
   * - scan
     - -69.0
     - -1.463
     - +37.9
     - 105,175
     - chain wire 9,085 to 11,343 um (6,303 to 9,233 by location alone)
   * - cts
     - -49.1
     - -0.765
     - -96.6
     - 106,801
     - registers' mean arrival 891 ps, tiles' registers 852 ps
   * - hold
     - -49.6
     - -1.001
     - +16.1
     - 113,043
     - 4,909 hold buffers (7,449 in run 24)
   * - groute, before repair
     - -222.6
     - -10.964
     - -30.5
     - 113,043
     - no overflow
   * - groute
     - -113.5
     - -0.756
     - -0.6
     - 113,027
     - one setup round (its own estimate -80.7), routed again in full

With each gate's flops in a run, the chains' neighbours share a branch of the tree, and the
hold after the tree went from -158.4 to -96.6 ps. The hold repair met its margin with a
third fewer buffers, and global route, which lost 210 ps of hold in run 24, lost 31 ps.
The block taps put the tiles' pins at 237 ps, and eight delay buffers at the pins brought
the tiles' registers to 852 ps against the top's 891 ps. The first buffer, which measures
the step, gave 31.7 ps with the long wire behind it, and the seven after it less, so the
chain ended 39 ps short. The register tree itself still reaches 891 ps, the depth that the nested clock gates
give, so that is the next thing to change in the top's clock tree.

The detailed route ran at four threads beside the tile's eco stage and its sign-off run, and
``make``'s 90-minute stage time-out stopped it 10% into its third pass, after 24,091 and then
2,799 violations (run 24: 24,837 and 2,890, with 106 minutes for the whole route). Run 26
therefore has no routed database. The detailed route and eco stages now have a time-out of
four hours. Not run on run 26: the rest of the detailed route, extraction, final, GDS and any
sign-off check that reads its layout.

Top routed on the tile's global-route views (run 30)
----------------------------------------------------

Run 30 is the first top on the current RTL to reach GDS. It was built from synthesis with the
flow of run 26 while tile run 29 was still routing, so it read the tile's views written from
run 29's global-route database (``make views VIEWS_STAGE=groute``, copied to a folder of their
own and given as ``TILE_VIEWS``). Those views now take their wires from the global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - cells
     - note
   * - place
     - -24.4
     - -0.094
     - +39.0
     - 105,101
     - ideal clocks
   * - scan
     - -72.6
     - -1.524
     - +37.2
     - 105,184
     -
   * - cts
     - -85.6
     - -0.355
     - -106.2
     - 106,799
     - registers' mean arrival 897.8 ps, tiles' registers 859.2 ps after 7 delay buffers
   * - hold
     - -113.8
     - -2.310
     - +17.6
     - 112,709
     - 5,910 hold buffers (run 26: 4,909)
   * - groute, before repair
     - -171.5
     - -
     - +20.4
     - 112,709
     - no overflow
   * - groute
     - -147.0
     - -1.463
     - +18.4
     - 112,698
     - one setup round (-145.7 ps), routed again in full
   * - droute, on its extraction
     - -82.0
     - -0.744
     - -38.5 (FF)
     - 112,698
     - 1 router violation
   * - final
     - -100.6
     - -0.961
     - -21.0 (FF)
     - 112,698
     - 1,182 pins over the slew limit

The detailed route ran 2 h 22 min at four threads with a peak of 34.4 GB, down from 25,406
violations after the first pass to 2,893, 1,938, 55 and 11, and it ended with one:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clk net:m_axi_bid[0]
   	bbox = (211.6560, 0.0000) - (211.6800, 0.0840) on Layer M5

That is two port pins on the south edge, ``clk`` and ``m_axi_bid[0]``, whose wires meet at
the die's edge, so the pin placement has to leave them apart.

The worst setup paths are the ones of global route. ``m_axi_arready`` reaches
``u_axi.job_addr`` through the 28-bit address add of the 4 KB split (-100.6 ps), and
``u_warp.u_linearize.s6_rsqrt`` reaches ``s7_scaled`` through a 16 x 8 multiply and its final
add in one stage (-82.0 ps). Both are changed in the RTL after this run (see the
specification's RTL freeze). The hold misses at FF are on the paths into the tiles, where the
top read the tiles' hold time from the early views (``tile_ld_flow[76]`` into ``u_tile1``,
-21.0 ps against a 197.5 ps hold time). The routed tile's own views give it 30 ps less
insertion at FF (241 ps against 272 ps, the midpoints of the clock-tree paths), and 46 ps less
at SS, so the top was balanced to a tile that is later than the real one.

Of the 1,182 slew misses, 42 of the worst (690 ps) are the buffers of constant outputs such as
``m_axi_awcache``, all driven by one ``TIELOx1`` cell: synthesis maps constants with
``hilomap -singleton``. The rest lie between 160 and 500 ps, and the top's routed database
gets no slew repair (its eco stage is a pass-through). Not changed yet: a tie cell per load,
and the top's eco repair, which needs another full route of about 2.5 hours.

Sign-off of run 30
~~~~~~~~~~~~~~~~~~

The sign-off command ran on run 30 with ``--record`` and every check, drc included (72
minutes at eight jobs, most of it drc). It read the routed tile's own views and GDS (tile run
29), not the early views the top was built on.

.. code-block:: text

   OPEN  slack        28 of 36 items passed
         fail setup/func/SS: -0.082011 ns, u_warp.u_linearize.s6_rsqrt[4]$_DFF_P_/QN to u_warp.u_linearize.s7_scaled[22]$_DFF_P_/D; 35 of 27096 endpoints miss
         fail output_setup/func/SS: -0.027346 ns, rst_n to m_axi_awvalid; 3 of 270 endpoints miss
         fail hold/func/FF: -0.03678 ns, m_axi_rlast to u_axi.u_rx.desc_count[1]$_SDFF_PN0_/D; 158 of 27096 endpoints miss
   OPEN  clocks       fail port_skew/func/TT/clk: 0.04872 ns (at most 0.0481), m_axi_awlen[2]$_DFFE_PP_/CLK; 10 of 755 port registers over
   OPEN  electrical   fail slew/func/SS: 1182 pins over; worst _155319_/A 0.6531 ns (at most 0.16)
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[20]
   FAIL  ir           fail drop/VDD: 2.8344 % (at most 2.4), 19.8 mV at u_ref1.u_ram (297.454, 305.856)
   OPEN  crossings    fail unlisted/func: core_busy (clk) to u_regs.u_busy_sync.stage1 (hclk)
   PASS  drc          note: the deck ran on 350 of the die's 1749 windows
   SIGNOFF FAIL ofe_top (not signed off): 22 passed; failed: routing, ir, levels, record; open: size, crossings, slack, clocks, electrical

Routing, levels and record failed only on pending rows of run 24 under which nothing failed
any more, and those rows are removed: the routing check passes every item on run 30's layout
(the router's one spacing fault at the south edge is not among its markers, and drc passed on
the windows it read), the tile's GDS is the signed-off run 29, and the top's figures are now
in ``runs/signoff.csv``. lvs, gatesim (24 of 24), equiv, rtl, structure, design, bench,
coverage, mutants, power, macros, grid, placement, sdc, constrained and exceptions pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 30
     - limit
   * - setup, func SS (ps)
     - -260.7 (331 endpoints)
     - -82.0 (35)
     - 0
   * - hold, func FF (ps)
     - -196.1
     - -36.8 (158)
     - 0
   * - pins over the slew limit at SS
     - 1,189
     - 1,182
     - 0
   * - port-register skew (ps)
     - 173
     - 48.7
     - 48.1
   * - VDD static drop
     - 2.38%
     - 2.83%
     - 2.4%

The worst drop sits, as in run 24, at the reference SRAMs' supply pins at the north end of the
spine, and it grew from 2.38% to 2.83%; the cause has not been analysed. The busy crossing was mended in the
configuration only: with its entry naming ``core_busy``, a run of ``--only crossings`` on the
same netlist passes every item, and its pending row is removed.

Top run 32 on the routed tile's views
-------------------------------------

Run 32 rebuilt the top from synthesis on the RTL after run 30's two changes (the AXI master's
4 KB split worked out at job load, the linearization's ``EPS * RSQRT`` a stage earlier) and on
the routed tile's own views (tile run 29, ``TILE_VIEWS`` at its default), with the flow of
commits ``c0724d0``, ``b398242`` and ``851021a``. Each change answers a line of run 30's
sign-off:

- a tie cell for each load (``repair_tie_fanout`` in ``ofe_top.floorplan.tcl``): 9 TIEHI and
  47 TIELO cells instead of one of each, where one TIELO had fed 42 buffers at 653 ps;
- ``clk`` placed alone at the middle of the south edge, with no pin within 1 um: run 30's one
  router fault was M5 spacing between its clock wire and ``m_axi_bid[0]``'s pin;
- a setup false path from ``rst_n`` to the three AXI valids, with the bench's check as its
  proof (flow document, section "Exceptions"); run 30 missed that output setup by 27.3 ps;
- M8 and M9 straps 2.0 um wide (the layers' largest; a first try at 3.2 um stopped pdngen
  with PDN-0107) and M7 straps every 10.8 um, for the VDD drop along the north edge;
- ``repair_design`` in the global-route repair round: it found 311 slew violations, resized
  83 cells and put 382 buffers on 239 nets, in minutes rather than the 25 of run 24;
- eight threads instead of four: the detailed route took 61 minutes (run 30: 142) and peaked
  at 35.2 GB, with the tile's eco stage held stopped meanwhile.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - run 30, setup / hold
   * - place
     - +0.2
     - +42.4
     - -24.4 / -
   * - cts
     - -45.8
     - -42.0
     - -85.6 / -106.2
   * - hold
     - -43.4
     - -16.5
     - -113.8 / +17.6
   * - groute
     - -83.4
     - -21.0
     - -147.0 / +18.4
   * - final (extracted)
     - -68.9
     - -50.2
     - -100.6 / -21.0

The hold stage's repair stopped early (RSZ-0064) with 205 buffers, at -16.1 ps on
``u_axi.u_rx.fill_mem[59]``'s ``SI``; run 30's had put in 5,910. The detailed route ended with
no violation. The worst setup paths at the final stage are the core reset's retimed register
into the warp unit's clock gate enable (-68.9 ps, 10 levels), ``cfg_epsilon`` and ``cfg_width``
into the warp unit's block registers, and the receive stage's register into ``u_tgt1``'s write
data through the alignment (-48.0 ps, 31 levels).

Sign-off of run 32
~~~~~~~~~~~~~~~~~~

The sign-off command ran on run 32 with ``--record`` and every check at commit ``3fb6a58``
(65 minutes at eight jobs, drc 3,898 s of it). It read tile run 29's views and GDS.

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.068878 ns, core_rst_n_retimed$_SDFF_PN0_/QN to u_warp.u_clock_gate.u_icg/ENA; 114 of 27212 endpoints miss
         fail hold/func/FF: -0.050183 ns, u_warp.fifo_flow[293]$_DFF_P_/QN to u_axi.u_rx.fill_mem[59]$_DFF_P_/SI; 232 of 27212 endpoints miss
   OPEN  electrical   fail slew/func/SS: 386 pins over; worst block_clock_tap_1/A 0.3163 ns (at most 0.16)
   OPEN  clocks       fail port_skew/func/SS/clk: 0.096452 ns (at most 0.0481), u_axi.u_rx.fin_new[0]$_DFF_P_/CLK at 0.8188, mean 0.7223; 748 of 755 port registers over
   FAIL  ir           fail pending/*: nothing fails under the pending row ofe_top:ir: remove the row
   PASS  drc          note: the deck ran on 350 of the die's 1749 windows
   FAIL  levels       fail ofe_tile: build/signoff/ofe_tile/report.json says PASS, but changed since: rtl/ofe_axi.sv, rtl/ofe_warp_linearize.sv
   SIGNOFF FAIL ofe_top (not signed off): 24 passed; failed: ir, levels; open: size, slack, clocks, electrical

The drop is now 14.85 mV on VDD (2.12%) and 11.39 mV on VSS (1.63%), both at the north end of
the spine, against 2.4%, so the ir check passes but for its stale pending row, which is
removed. levels failed because the tile's sign-off report predates the two RTL changes of the
top's units, whose files the tile's report also lists; a new sign-off of the same tile was
started and did not finish in time to be recorded. Output setup, port buffers (``scan_in[20]`` now meets a repair buffer, ``wire16462``) and routing
pass; lvs, gatesim (24 of 24), equiv, rtl, mutants, bench (16 of 16), coverage, crossings,
constrained, exceptions, sdc, corners, power and structure pass as in run 30.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 32
     - limit
   * - setup, func SS (ps)
     - -82.0 (35 endpoints)
     - -68.9 (114)
     - 0
   * - hold, func FF (ps)
     - -36.8 (158)
     - -50.2 (232)
     - 0
   * - pins over the slew limit at SS
     - 1,182, worst 653 ps
     - 386, worst 316 ps
     - 0
   * - port-register skew at SS (ps)
     - under the limit (48.7 at TT)
     - 96.5
     - 48.1
   * - VDD static drop
     - 2.83%
     - 2.12%
     - 2.4%

Read from the reports, not yet mended:

- Hold: the misses are ``SI`` pins where a chain passes from one clock gate's flops to the
  next gate's, up to 125 ps apart at FF (``u_warp.fifo_flow[293]`` at 391.7 ps, its next flop
  ``u_axi.u_rx.fill_mem[59]`` at 516.5 ps). The hold stage's repair stopped on one of them, and
  the routed top gets no repair.
- Slew: the worst pins are the inputs of the taps that feed the tiles' clock pins
  (``block_clock_tap_0`` and ``_1``, 292 and 316 ps), driven over the spine from the port.
- Port skew: the register tree spreads from 629.6 ps to 871.3 ps at SS (``final.clock.rpt``),
  and the AXI receive registers are the latest; the cause of the wider spread than run 30's
  has not been found.
- Setup: the reset's retimed register reaches the warp unit's clock gate enable, which the
  gate's early clock leaves less than a period for, and the receive alignment to the target
  SRAM is 31 levels deep; both are RTL structure.

Top run 35: the clock mended on the routed top
----------------------------------------------

Run 35 took run 32's routed database (same synthesis, placement, tree and route, on tile run
29's views) through the eco stage with its repair turned on at the top, at commits
``9379381`` (the Vt-swap trim after the final stage) and ``e709a4a`` (the top's clock ECO).
The diagnosis came from run 32's routed clock arrivals at SS, dumped per register: the warp
unit's 8,517 registers sat at 740 ps on average, the AXI master's 2,088 at 834 ps, so the
port registers, all in the AXI master, stood about 100 ps after the clock's mean (port skew
96.5 ps), and every scan ``SI`` where a chain passes from the warp unit to the AXI master
missed hold by up to 50 ps. The clock stage had balanced the gated branches on placement
estimates (its report put the warp unit's gate at 862.7 ps against 871.5 ps for the ungated
registers); the routed wires made that branch about 100 ps faster than the rest.

The eco stage now mends a top's clock first, on the extracted wires (``eco_clock.tcl``):

- clock nets over 85 ps: six drivers sized up, three SRAM taps moved half way to their pins;
- each tile's tap and its delay chain (eight buffers) spread evenly along the straight line
  from the port's buffer to the tile's clock pin, clear of macros, each on a net of its own:
  the worst chain input fell from 316 ps (run 32, ``block_clock_tap_1/A``) to 40.4 ps on
  estimates;
- the gated branches balanced again with ``clock_balance.tcl`` against the ungated registers'
  845.3 ps: the warp unit's gate got four delay buffers (738.0 to 840.3 ps), seven gates in
  all;
- the tiles' registers (pin arrival and the middle of the tile's Liberty clock-tree paths)
  brought level with the top's registers, 844.9 ps: three delay buffers at the north tiles'
  pins and five at the south tiles';
- SRAM clock pins that led the registers by more than 40 ps and half a step got one delay
  buffer each (``u_flow_in``, ``u_flow_out``, ``u_tgt0``, ``u_tgt1``).

Then setup repair (242 cells resized, 221 of them Vt swaps), slew repair (137 violations, 225
buffers on 135 nets) and hold repair (267 endpoints, 495 buffers), legalization of the 3,431
changed cells with the rest held, and a full detailed route on the kept guides: 75 minutes at
eight threads, 40.6 GB at its peak, no violation. A first attempt of the same stage was ended
by the kernel's out-of-memory killer in its route, while it was held stopped to let the
tile's sign-off run beside it: stopping a process keeps its memory.

In this build folder the tile's eco and final stages were not run again for these commits:
their stamps changed with ``eco.tcl`` (whose new steps run only where ``eco_block_clock_port``
is set, at the top) and with ``trim.tcl`` (which swaps nothing on tile run 29, setup +9.6 ps
against its 3 ps margin, as a trial on a copy showed), so tile run 29's databases were kept
and the stamps renewed. A clean ``make`` runs both stages again.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
   * - run 32, routed (eco stage's own figure before repair)
     - -68.9
     - -50.2
   * - after the clock ECO (first line of the setup repair)
     - -26.2
     - not printed
   * - after setup, slew and hold repair, before the route
     - -9.2
     - +12.0
   * - final stage, extracted
     - -42.0
     - -5.5
   * - after the trim (7 cells to SLVT)
     - -42.0 (TNS -0.846 ns, was -0.912)
     - -5.5

The route took 33 ps of setup on the receive alignment's paths into ``u_tgt1``'s write data
(``u_axi.u_rx.stage_valid`` to ``u_tgt1.u_ram/wd_in[62]``, 30 levels); where the route took
it was not traced. The clock there is as intended: the own clock check on run 35 reads the
register tree from 814.4 to 886.8 ps at SS (run 32: 629.6 to 871.3 ps in its clock report,
the warp unit's registers at 740) and ``u_tgt1``'s clock pin at 811.9 ps, 43.3 ps ahead of the
mean of the 780 registers that launch into it. The 30 levels of the alignment are RTL
structure. The trim swapped the
cells that gained on seven other endpoints (into ``u_flow_out`` and ``u_tgt1`` write data,
``u_warp.u_cache.examine_addr`` and ``u_axi.multiply_result``) but none on that path helped.

Sign-off of run 35
~~~~~~~~~~~~~~~~~~

The sign-off command ran on run 35 with ``--record`` and every check at commit ``e709a4a``
with the run records of this section uncommitted (51 minutes at eight jobs, drc 2,647 s of
it), on tile run 29's views and GDS and tile run 29's sign-off report, which was run again
before it.

.. code-block:: text

   OPEN  size         fail cells: 82087 cells (at most 51000), buffers and ties aside; 34000 planned
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst wire15482/A 0.3003 ns (at most 0.16), u_warp.u_linearize.s17_weight[29]$_DFF_P_/D 0.1635 ns (at most 0.16)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.042022 ns (at least 0), u_axi.u_rx.stage_valid$_SDFF_PN0_/QN to u_tgt1.u_ram/wd_in[62]; 62 of 27212 endpoints miss, by 0.8457 ns in all
         fail hold/func/FF: -0.000605 ns (at least 0), m_axi_rdata[114] to u_axi.u_rx.fin_new[124]$_DFF_P_/D; 3 of 27212 endpoints miss, by 0.000924 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row ofe_top:clocks: remove the row
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row ofe_top:levels: remove the row
   PASS  drc, lvs, routing, ir, gatesim (24 of 24), bench (16 of 16), coverage, mutants, equiv, rtl, crossings, ...
   SIGNOFF FAIL ofe_top (not signed off): 25 passed; failed: clocks, levels; open: size, slack, electrical

clocks and levels failed only on their pending rows, whose faults are mended: port-register
skew is 37.7 ps at SS, 36.0 at TT and 36.6 at FF against 48.1 ps, with no port register over
(run 32: 96.5 ps, 748 of 755 over), and the tile's report is newer than every RTL file it
lists. Both rows are removed from ``signoff/pending``, and ``signoff run --only clocks,levels``
(its own output folder) then passed both: clocks 16 of 16 items, levels 1 of 1.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 35
     - limit
   * - setup, func SS (ps)
     - -68.9 (114 endpoints)
     - -42.0 (62)
     - 0
   * - hold, func FF (ps)
     - -50.2 (232)
     - -0.6 (3)
     - 0
   * - pins over the slew limit at SS
     - 386, worst 316 ps
     - 3, worst 300 ps
     - 0
   * - port-register skew at SS (ps)
     - 96.5
     - 37.7
     - 48.1
   * - VDD static drop
     - 2.12%
     - 2.12%
     - 2.4%

The project's own checks (``make own-checks``) on run 35 and tile run 29: cell mix passes
(top SLVT 9.6%, hold buffers 3.45% of cell area); the scan shift simulation passes 4 of 4
chains of the tile and 21 of 21 of the top on the routed netlists; the clock-net check fails
at the top with 5 pins over 90 ps at SS and 2 at FF (worst 125.6 ps at ``u_ref0.u_ram/clk``;
run 32: 11 pins, 316.3 ps) and at the tile as before; flat timing of the whole die reads
setup -42.0 ps at func SS (the top's own path), hold -0.3 ps at func FF and -3.8 ps at shift
FF, and the tile boundary's paths pass at every corner (worst hold 2.1 ps at FF); the
floorplan check fails as before on the tile's routed utilization (59.4%), the top's supply
pins on M8 and 302 of 1,726 link cells outside their strips; the supply split and the
four-state run pass.

Top runs 36 and 37: the receive side's write register and the AHB pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 35's sign-off setup misses all ran from the receive side's stage register through the
target realignment (26 to 30 levels) into the write-data pins of ``u_tgt0`` and ``u_tgt1``.
At commit ``f821fa4`` the receive side loads each target write into a write register and
makes it a cycle later; the copy reads take the port only in a cycle with no write due, and
the window is handed over a cycle later. The bench passed 12 of 12 runs and the four-state
run passed; the sustained block period went from 6,575 to 6,572 cycles. Synthesis of the top
gave 88,243 cells (run 32: 87,878), the 139 new flip-flops and their buffers.

Run 36 took the top from that synthesis, on tile run 29's views, with the pin plan of run 35.
Its first global route stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   violation type: Vertical congestion
   	srcs: net:net15473
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (16.5300, 107.7300) - (17.1000, 108.3000) on Layer -

672 gcells overflowed, 224 on each of three nets, all straight across the lower-west tile.
Traced back, the three nets belong to ``hresetn``, ``ahb_hwdata[26]`` and ``ahb_hwdata[27]``:
the register file had gone to the south strip in this placement (288 of its 290 named cells;
in run 32 all 290 were in the spine), while the AHB pins stood at the mouth of the left
channel. Repair buffers sat at the channel's edge (36.1, 189.8 um) and in the south strip
(44.1, 60.2 um) on either side of the tile, and the only way between them is round the tile
by the spine, about 170 um outside the net's box. The maze router widens its search box with
each congestion iteration; a global route alone on run 36's hold database with 100 iterations
found the ways after 32 extra iterations with no overflow, so the top's routing settings now
allow 100 (commit ``12858fa``, ``route_congestion_iterations``; the tile keeps 30, so its
global route is unchanged and its stamp was renewed by hand in this build folder). With that,
run 36's global route went through, but its timing before repair showed what the detours
cost:

.. code-block:: text

   Startpoint: u_regs.data_word$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by hclk)
   Endpoint: ahb_hreadyout (output port clocked by hclk)
        1   74.7   21.8   37.2 1128.1 v wire15724/Y (BUFx16f_ASAP7_75t_R)
        1    4.0   35.9  323.8 1451.9 v wire14629/Y (BUFx6f_ASAP7_75t_L)
        1   88.5   22.7   39.2 1998.0 v wire15677/Y (BUFx16f_ASAP7_75t_R)
        1    5.9   47.9  457.9 2455.8 v wire14365/Y (BUFx6f_ASAP7_75t_L)
                             -623.5   slack (VIOLATED)

Run 36 was stopped there. The AHB-Lite, interrupt, ``hclk`` and ``hresetn`` pins moved to
the west edge beside the south strip, and the scan pins stay alone at the channel mouth
(commit ``a2ac563``), so a register file in the strip or in the spine reaches its pins
without crossing a tile. Run 37 is the top placed again from run 36's synthesis with that pin
plan. The register file stayed in the south strip (290 cells) beside its pins, and the
floorplan check on its scan database reads as run 35's (pins fail only on the M8 supply
shapes, 303 of 1,954 link cells outside their strips).

.. list-table::
   :header-rows: 1

   * - stage, figure
     - run 32
     - run 36
     - run 37
   * - placement, WNS (ps)
     - not read
     - -2.4
     - -0.4
   * - hold stage, WNS / hold (ps)
     - not read
     - -45.1 / +14.5
     - +11.3 / +16.4
   * - global route before repair, WNS (ps)
     - -74.7
     - -623.5 (``hclk``)
     - -41.2 (``u_warp.u_cache`` into ``u_tgt0``)
   * - global route, WNS / hold (ps)
     - -83.4 / -21.0
     - stopped
     - -4.2 / +16.0
   * - global route overflow
     - 0
     - 672 gcells at 30 iterations
     - 0
   * - worst setup into the target buffers' write data at global route (ps)
     - not read
     - not read
     - +543.4 (``u_tgt0``), +614.8 (``u_tgt1``)

Run 37's worst path at global route now ends at the write register itself
(``u_axi.u_rx.wide_pending`` to ``axi_tgt_wdata[86]``, 17 levels, -4.2 ps), inside the
receive side, where the eco stage's Vt swaps and sizing reach it.

Run 37's detailed route ended with no violation after 76 minutes at eight threads (35.7 GB
at its peak; 24,172 violations after the first pass, 0 after the fifth). Its eco and final
stages had not finished at the commit that carries this record.
