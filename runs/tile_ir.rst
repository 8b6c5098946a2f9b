Tile supply grid and static IR drop
===================================

Cause
-----

The sign-off ir check on the routed tile (run 15) read 1.03% on VDD and 0.78% on VSS against the tile's
0.5%. The worst point, clkbuf_2_3_0_clk_regs (BUFx12, 34.5 uW), is at the east end of a row
that stops at the halo of coefficient bank 3. The grid's M5 pairs stand every 5.4 um from
the core's west edge, so the last pair over that row is at x = 152.0 and 152.2 um while the
row runs on to 156.38 um. The buffer is fed through about 4 um of the 0.018 um M1 and M2 rails
(about 28 ohm/um with both in parallel) and one M2-M5 via stack. Along the rail the voltage
file falls 1.9 mV in the last 1.2 um:

.. code-block:: text

    _098291_               154.575  60.21  0.694667
    FILLER_221_2861        155.061  60.21  0.694041
    clkbuf_2_3_0_clk_regs  155.790  60.21  0.692761

The EM file shows the same path: 54 uA down the single stack at (152.23, 60.21), fed from the
M5 strap, the M5-M6 via (2 cuts) and the M6 strap from the M7 strap at x = 153.54. Every row end
beside a bank (x = 18.36, 69.55, 105.19, 156.38, 175.28) has the same 3.7 to 4.5 um dead end on
both nets, and the tree places its buffers there, beside the SRAM clock pins. The second worst
point, clkbuf_2_1_0_clk_regs (29.2 uW), is at the west end of the rows beside bank 2.

The clock buffers are not bunched in one place. The four clk_regs branch buffers are spread
over the black lane's channel, and the delay buffers form columns at the row ends beside
banks 1 and 2. With
every clkbuf and delaybuf cell set to zero power, the old grid reads 0.48% on VDD, limited by
the state banks, so the local peak comes from clock buffers on dead-end rails. The 35 delay
buffers that balance the tree are BUFx12 at about 7 uW each (0.33 mW together). A smaller
balancing buffer would lower their current, but the branch buffers at the bank edges and the
dead-end rails would remain, so a tree setting would add margin and would not replace the
grid change.

Once the row ends were fixed, the state banks (5.5 mW each, fed over M4 rails from three M5
pairs) and delaybuf_3_clk (24 uW, in the middle of the channel) came next, at 0.36 to 0.48%.

Fix
---

flow/scripts/ofe_tile.pdn.tcl, with the via cut pitches unchanged (pdngen's default on
M1-M2, M2-M5, M4-M5 and M5-M6, and 0.078 on M6-M7):

* core M5 pairs every 3.6 um instead of 5.4 um
* one more M5 pair at each row end beside a bank, 0.1 um inside the row, unless a regular pair
  already stands over the row within 0.3 um of the end. The positions come from the bank
  placement when the grid is built, so the rule still holds after the floorplan changes. On
  the present floorplan three ends get a pair of their own (x = 68.6, 105.8 and 175.4 um),
  and regular pairs stand within 0.5 um of the other two.
* M5 pairs every 2.7 um over the banks in the bank grid, joined to M6. These take the place of
  the core's straps over the banks, and pdngen's 164 PDN-0110 warnings (no M4-M5 via at the
  bank edges) are gone.
* M7 pairs every 5.4 um instead of 10.8 um. The tile routes no signal on M7.

Results
-------

Our own analysis used analyze_power_grid on final.odb with the grid removed and rebuilt by
pdngen, the per-instance powers of the previous sign-off run (78.64 mW, every name matched),
signoff's layer resistances and every M7 pin as a source. The powers were read from the run's
VDD.tcl, because VDD.current.csv holds segment currents and no instance names. With the old
grid left in place this setup gave exactly signoff's 1.03%, and with the old grid rebuilt
also 1.03%.

.. code-block:: text

    grid                                        VDD %   VSS %   M5 tracks taken
    old (signoff on the routed tile)            1.03    0.78        -
    old, rebuilt                                1.03     -         287  (6.3%)
    row-end pairs only                          0.48    0.46        -
    row ends, bank M5, M5 at 5.4, M7 at 5.4     0.36    0.40       412  (9.0%)
    delivered, but M7 left at 10.8              0.31    0.33       539
    delivered                                   0.27    0.27       539  (11.8%)
    as delivered, core M5 at 2.7                0.24     -         643  (14.1%)

On the delivered grid the worst points are delaybuf_3_clk on VDD and clkbuf_leaf_8_clk_regs at
the core's east edge on VSS. The average drop fell from 0.62 to 0.28 mV. With 78.6 mW spread
evenly over the placed area, the old grid reads 0.26% and the new one 0.13%.

We stopped at 3.6 um rather than 5.4 um plus the row-end pairs. At 5.4 um, VSS still reads
0.40%, and delaybuf_3_clk is 2.1 um from its nearest strap. A BUFx12 placed midway in the
rebuilt tile would be 2.7 um away.

Track cost
----------

Each layer's tracks were counted against the grid's wires and via pads, with the layer's
width and spacing, as whole-core-length equivalents (base to delivered):

.. code-block:: text

    layer   tracks   base          delivered     tracks with any grid metal
    M2      3502     470 (13.4%)   470 (13.4%)   702, unchanged (rails)
    M3      6093      13 (0.2%)     22 (0.4%)    208 to 352 (via pad columns)
    M4      2627      16 (0.6%)     27 (1.0%)    1,359 to 1,355
    M5      4570     287 (6.3%)    539 (11.8%)   288 to 544
    M6      1970     285 (14.5%)   284 (14.4%)   unchanged

Of the 252 more M5 tracks, 167 are over the rows and 85 over the banks, where vertical signal
wiring is light. An M3 track under a stack column has a pad every 1.08 um, so it is taken
for vertical runs. Where a pair stands, its M4 pads (0.024 um high, at every rail) block
about a third of the M4 tracks. The row-end pairs stand 1.2 to 2 um from the bank edges, in
the M4 escape of the bank pins, as the first regular pair did before. The core's east edge,
where the 317 pins enter on M4, was left without an extra pair for the same reason. At 3.6 um
its rails run 2.8 um (VDD) and 3.0 um (VSS) past their last strap.

What was checked
----------------

* The flow's pdn.tcl ran with the new file on a copy of the main build's floorplan.odb
  (2 threads): no error, check_supplies and check_power_grid passed on both nets, and the
  supply pins are on M7 only (41 straps a net).
* pdngen placed the new straps where intended on cts.odb and final.odb. A first version of
  the row-end rule lost a strap to pdngen, which drops a core strap within a spacing of the
  bank grid, and the 0.3 um clearance comes from that.

What was not checked
--------------------

* No routing, DRC or signoff run on a tile built with this grid. Our analysis is an estimate
  on the old placement and the old powers. The judgement is signoff's ir check on the next
  routed tile.
* The router's own congestion was not measured. The track cost above is geometric only.
* The doubled M7 pins and their effect on the top (abstract, M7-M8 vias) were not built.
* The M5-M6 via (2 cuts under the kit's "avoid dual cut" rule) is a notable share of the drop
  but was left alone, because more cuts would need the deck to confirm them.

Top level (not edited)
----------------------

ofe_top.pdn.tcl feeds the tiles from an M8 and M9 mesh of 1.6 um straps every 25 um, and the
tiles' M7 pins join M8 only where the two cross. At the top the tile's M7 straps are therefore
no longer ideal sources. The gain from M7 at 5.4 um (0.04 to 0.06 points on the tile's own
figure) will partly turn into M7 drop along the tile between M8 crossings. We would change the
following:

* Narrow the M8 pitch over the tiles (12.5 um, or 3.2 um straps), so that each tile M7 strap
  is joined every 12.5 um. M8 carries no signal at the top.
* Put the sources along the straps under each bump pad, not at one point. The closing notes
  read 2.7% at one point a bump against 1.3% for points under a 16 um pad, and the 2.4% limit
  leaves little room for that plus the tile's own 0.3%.
* Use M7 in the spine at 10.8 um instead of 21.6 um, because M6 runs parallel to M8 and only
  M7 joins the spine's grid to the mesh. This costs top-level M7 signal tracks.
* Give the top's SRAMs the same row-end rule and bank M5 straps as the tile, because its rows
  also end at their halos.

None of this was analyzed.

Files
-----

Changed: flow/scripts/ofe_tile.pdn.tcl. The analysis scripts were scratch work and are not
kept in the repository.
