Top GDS and the spine SRAMs' spacing
=====================================

Run 24's routed top failed two layout checks whose causes lie in the flow rather than in the
router: lvs found the two mirrored tiles away from their places in the GDS, and routing found
four M4 spacing markers where one spine SRAM stands on another. Both are fixed in the flow
scripts. The GDS was streamed again from run 24's final database and passes lvs; the SRAM gap
was checked at the floorplan only, since the top has not been routed on it.

Mirrored tiles in the GDS
-------------------------

``stream.sh`` took each block's LEF to be its GDS with the extension changed, so the layer
file listed ``build/ofe_tile/final.lef``. That file never exists, because the views stage
writes ``ofe_tile.lef``. KLayout's DEF reader said so in run 24's stream log and carried on:

.. code-block:: text

   Warning: Macro not found in LEF file: ofe_tile - creating dummy macro (line=372963, cell=, file=final.def)

The dummy macro has no size. A DEF placement gives the lower-left corner of the placed
outline, so an FN tile must be flipped about its origin and then moved east by its width
(211.086 um). At N the width plays no part, which is why ``u_tile0`` and ``u_tile2`` were
right. Without a width the flipped tiles kept their origin at the DEF's x and reached west to
x = 100.548 um, over half of the left tiles.

The tile's views are consistent. Its LEF has ``SIZE 211.086 BY 127.98``, ``FOREIGN ofe_tile 0
0`` and no ``ORIGIN``, and its GDS cell has the die's lower-left corner at its origin. The
GDS cell's bounding box starts at x = -0.54 um only because the halo blockage of the west
bank (``PLACEMENT RECT ( -540 36 ) ...`` in the tile's DEF) is streamed on layer 31/0, which
is where KLayout writes the layer file's ``PLACEMENT_BLK``. The placement follows the LEF, not that
box.

The Makefile now hands the stream the tile's LEF from ``$(TILE_VIEWS)`` beside its GDS, and
the LEF is part of the stream's stamp. ``stream.sh`` sorts its block files by extension,
stops on a missing one, and stops when KLayout creates a dummy macro. Streaming run 24's top
with the GDS but without the LEF now fails with the warning above, and the tile's own stream
is unchanged (KLayout's layout diff finds the new tile GDS equal to run 23's).

The tile references in the GDS, read with KLayout and compared with the DEF placement and
the LEF's size:

.. list-table::
   :header-rows: 1

   * - instance
     - DEF
     - run 24's GDS (origin, transform)
     - streamed again
   * - ``u_tile0``
     - (0.540, 198.720) N
     - (0.540, 198.720) r0
     - (0.540, 198.720) r0
   * - ``u_tile1``
     - (311.634, 198.720) FN
     - (311.634, 198.720) m90
     - (522.720, 198.720) m90
   * - ``u_tile2``
     - (0.540, 61.104) N
     - (0.540, 61.104) r0
     - (0.540, 61.104) r0
   * - ``u_tile3``
     - (311.634, 61.104) FN
     - (311.634, 61.104) m90
     - (522.720, 61.104) m90

m90 is KLayout's mirror about the y axis, the DEF's FN. The mirrored tiles' outlines now span
x = 311.634 to 522.720 um as placed (their 31/0 shapes reach on to the die's east edge at
523.260 um).

``signoff run signoff/ofe_top.toml --only lvs`` before (run 24's sign-off run) and after (on
the GDS streamed again, run folder ``build/so_lvs``):

.. code-block:: text

   run 24:  gds/cells fail 4 cells differ between the GDS and the database: u_tile1 (ofe_tile)
            is not at its place in the GDS, u_tile3 (ofe_tile) is not at its place in the GDS,
            only the GDS has a ofe_tile at 311.634 198.720 um, only the GDS has a ofe_tile at
            311.634 61.104 um
            run error the connections were not traced, since the cells differ

   again:   PASS  lvs          7 of 7 items passed, 559 s
            gds/cells 0 cells differ, gds/wires 0 missing, shorts 0, opens 0 of 112513 nets,
            ports 0 of 574 without their label, wells 0, devices 0

The check traces the tiles to their pins only ("traced to their pins, and not checked
inside: ofe_tile"). It took 559 s and over 11 GB of memory.

M4 spacing at the SRAM stacks
-----------------------------

Run 24's four markers, from its routing report:

.. code-block:: text

   Metal Spacing/M4: fin_rdata[0] and inst:u_flow_out.u_ram at 284.916 200.712 um
   Metal Spacing/M4: inst:u_flow_in.u_ram and ref1_rdata[0] at 293.254 284.712 um
   Metal Spacing/M4: inst:u_tgt0.u_ram and ref0_rdata[0] at 230.055 284.712 um
   Metal Spacing/M4: inst:u_tgt1.u_ram and tgt0_rdata[0] at 238.378 200.712 um

Each column hung its three SRAMs from the north edge with no gap, so every SRAM but the top
one abutted the one above. Each net is the ``rd_out[0]`` of the upper SRAM of a pair, and the
instance is the SRAM below it. In the SRAM LEFs that pin is ``RECT 0.000 0.048 0.024 0.072``
on M4, the lowest signal pin, and the obstruction covers the whole macro on M1 to M4. The
technology LEF's M4 spacing table asks 72 nm between wide metal (0.025 um and more) and any
other shape, and the obstruction counts as wide. The pin and the wire into it (for
``tgt0_rdata[0]``, ``NEW M4 ( 238378 200748 0 ) ( 239676 * )`` in run 24's DEF, 24 nm wide at
y = 200.748 um) stood 48 nm above the lower SRAM's top edge. The router's marker for that
net is exactly that strip, (238.366, 200.688) to (238.390, 200.736) um. The tile met the
same fault between its banks and has left 0.576 um (twelve M4 pitches) between them since
run 22.

The top's floorplan now leaves the same 0.576 um between the SRAMs of a column
(``sram_gap`` in ``ofe_top.floorplan.tcl``). One pitch (48 nm, 96 nm of spacing) would clear
the rule, but we kept the tile's value, which has routed clean there and leaves room for a
track along the edge. The gap lies inside the SRAMs' 0.54 um north and south halos, so it
opens no rows, and each column ends 1.152 um lower. The floorplan stage was run on run 24's
netlist with the Makefile's command (two threads, 20 s, folder ``build/fp_top``), then the
grid stage (136 s, 2.7 GB), and the same floorplan from the previous scripts went to
``build/fp_top_before``.

.. list-table::
   :header-rows: 1

   * - SRAM
     - y before (um)
     - y now (um)
     - ``rd_out[0]`` to the macro below, before
     - now
   * - ``u_ref0``, ``u_ref1``
     - 284.688 to 326.688
     - 284.688 to 326.688
     - 0.048 um
     - 0.624 um
   * - ``u_tgt0``, ``u_flow_in``
     - 200.688 to 284.688
     - 200.112 to 284.112
     - 0.048 um
     - 0.624 um
   * - ``u_tgt1``, ``u_flow_out``
     - 116.688 to 200.688
     - 115.536 to 199.536
     - (none below)
     - (none below)

The stage's own macro check, which stops it on an illegal placement, passed, and the flow's
floorplan checks (``check_floorplan.tcl``) on its database gave:

.. code-block:: text

   PASS macros: 10 macros legal, on track and as planned
   PASS keep_outs: halo 1.08 x 0.54 um clear around every macro
   PASS pins: 572 ports on their planned edges and layers
   PASS channels: tile channels 9.636 and 9.636 um, at most 10
   FAIL link_strips: 0 link cells, 0 outside their strips

The link strips' regions are made after global placement, so that check fails on any
floorplan database, and it fails the same way on the previous scripts' floorplan. The grid
stage connected every SRAM (``All shapes on net VDD are connected``, and the same for VSS),
and the bumps' feed points built from that grid equal the committed ones.

Not run
-------

The top was not routed on the new floorplan, so the routing check has not seen the gap and
its row stays in the pending list. The GDS that passes lvs is run 24's layout, with the SRAMs
still abutting. Neither drc nor any other check was run on the GDS streamed again, and the
tiles' insides are left to the tile's own sign-off run.
