Booth multipliers in the tile
=============================

The first placed tile, with Yosys's default multipliers, missed the clock by 326 ps. Its
worst paths were single register stages of the lanes' multipliers, 30 to 35 cells deep:

.. code-block:: text

    slack_ps  depth  startpoint -> endpoint
      -326.1     35  g_lane[0].u_red.inverse_3[3]$_DFF_P_/QN -> g_lane[0].u_red.product_4[1][95]$_DFF_P_/D
      -251.3     32  g_lane[0].u_red.rhs_3[0][46]$_DFF_P_/QN -> g_lane[0].u_red.product_4[0][70]$_DFF_P_/D
      -213.5     32  g_lane[0].u_black.omega[6]$_SDFFE_PN0P_/QN -> g_lane[0].u_red.step_7[0][52]$_DFF_P_/D
      -205.6     26  g_state_bank[0].u_state.u_ram/rd_out[2] -> ul_data[2]$_SDFF_PN1_/D

We then mapped the multipliers as Booth multipliers (``synth -booth``). At the floorplan,
with ideal wires, the worst slack went from -141 to -70 ps, for 14% more cells and 10% more
cell area. The SLVT share stayed well under the 32% cap.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - WNS at floorplan (ps)
     - WNS placed (ps)
     - TNS placed (ns)
     - SLVT share
   * - default multipliers
     - 67,909
     - -141
     - -326
     - -66.3
     - 16.7%
   * - Booth
     - 78,058
     - -58
     - -212
     - -44.2
     - 20.6%

The flow keeps Booth multipliers. Placed timing is still far from the clock, so the worst
paths are listed in the record of the placed tile for repipelining.
