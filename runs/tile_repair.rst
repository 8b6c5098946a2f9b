Tile placed with halo blockages, and setup repair after placement
================================================================

Run 7 placed the tile with hard placement blockages in the macro halos and a growth
allowance of 1.085. Utilization landed on 55.9%, inside the check's band, and the cells
stayed out of the halos. The worst setup slack at SS improved from -228.6 ps (run 5) to
-190.0 ps, with TNS -32.5 ns over 650 endpoints. The worst paths are still in the lanes'
product sums.

.. code-block:: text

   wns_ps -190.0
   tns_ps -32469.1
   hold_ps -4.4
   cells 78018
   slvt_share 0.055
   std_area_um2 10263.4
   utilization 0.5594

Run 8 added ``repair_timing -setup`` after ``repair_design`` in the placement stage, since
the SLVT share is only 5.5% of the 32% allowed and Vt swaps alone should buy tens of
picoseconds. The repair started from the same state and did not finish its first pass:

.. code-block:: text

   [INFO RSZ-0094] Found 650 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 650 out of 650 (100.00%) violating endpoints...
       0* | ... |    +0.0% | -188.584 |   -78549.4 |   -28779.4 |    650 | g_lane\[0\].u_black.rhs_4\[0\]\[62\]

We stopped it after 28 minutes with no second line of progress and turned the repair off
again, so run 7 stays the placed tile. The next attempt should repair a smaller set of
endpoints at a time (``-max_passes``, or the worst ones first), or follow the next RTL
change to the lanes, which the worst paths point at.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - utilization
     - note
   * - 5
     - -228.6
     - -35.2
     - 54.7%
     - soft halos
   * - 7
     - -190.0
     - -32.5
     - 55.9%
     - halo blockages
   * - 8
     - not finished
     -
     -
     - setup repair stopped after 28 minutes

Not run: clock tree, routing, shift mode in the flow.
