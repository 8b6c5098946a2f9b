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
