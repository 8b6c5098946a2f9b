Placed tile
===========

The tile was placed five times while its RTL was still changing. The latest run (run 5 in
the table) placed 78,183 cells on a 216.76 x 127.17 um die, with every flop a scan flop and
the clock gate in. Its timing at SS is far from the clock:

.. code-block:: text

   wns_ps -228.6
   tns_ps -35177.9
   hold_ps -4.4
   utilization 0.5473

Of the 500 worst endpoints, 306 miss by more than 48 ps, and all but 32 of them lie inside
the lanes. They come from a few register stages of ``ofe_tile_lane``, each a multiply or a
sum of products in one cycle, 25 to 32 cells deep. We list them for repipelining:

.. list-table::
   :header-rows: 1

   * - start stage
     - end stage
     - worst slack (ps)
     - depth
     - endpoints
   * - ``u_black.weighted_3``
     - ``u_black.rhs_4``
     - -228.6
     - 32
     - 17
   * - ``u_red.product_5``
     - ``u_red.half_6``
     - -196.0
     - 29
     - 21
   * - ``u_red.weighted_3``
     - ``u_red.rhs_4``
     - -169.0
     - 31
     - 18
   * - ``u_black.product_5``
     - ``u_black.half_6``
     - -164.7
     - 30
     - 24
   * - ``u_red.rhs_4``
     - ``u_red.product_5``
     - -139.4
     - 27
     - 36
   * - ``u_black.own_6``
     - ``u_black.difference_7``
     - -118.5
     - 30
     - 7
   * - ``u_black.rhs_4``, ``u_black.inverse_4``
     - ``u_black.product_5``
     - -115.8
     - 30
     - 102
   * - ``u_red.weighted_2``, ``u_black.weighted_2``
     - ``weighted_3``
     - -115.5
     - 30
     - 48
   * - ``u_black.omega``
     - ``step_low_9``, ``step_high_9`` of both lanes
     - -97.5
     - 28
     - 27
   * - ``u_red.inverse_4``
     - ``u_red.product_5``
     - -89.1
     - 28
     - 61
   * - ``u_red.half_6``
     - ``target_7``, ``difference_7``
     - -83.4
     - 28
     - 27
   * - ``u_black.step_high_9``
     - ``black_result``
     - -81.4
     - 30
     - 15
   * - ``u_red.coef_1``
     - ``u_red.weighted_2``
     - -63.2
     - 20
     - 23
   * - ``unload_flow``
     - ``ul_data``
     - -51.2
     - 19
     - 32

All lane names are under ``g_lane[0]``. ``u_black.omega`` also feeds the red lane, because
synthesis merged the two lanes' equal ``omega`` registers. The earlier RTL missed by as much
in other stages (``inverse_3`` to ``product_4``, -326 ps with default multipliers), so the
stages moved but the depth of a product in one cycle did not.

Utilization came out at 54.7%, 0.3 points under the floorplan check's lower bound, because
placement grew the cells by 1.085 against the 1.11 the outline assumed. The check failed on
it as it should. The settings now hold 1.085. On the run before, with an older RTL, 1.127
against 1.127 gave 55.9%.

Not run: clock tree, routing, and the shift mode in the flow (sign-off's early run reads the
shift SDC). The hold figures are ideal-clock figures.
