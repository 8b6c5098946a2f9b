Tile size at two lane counts
============================

We synthesized ``ofe_tile`` at ``LANES`` = 2 and 4 (``make lanes``, which passes the
parameter to ``read_slang -G``) to choose the lane count nearest the planned 26,000 cells a
tile. Both runs map at SS onto LVT, RVT and SLVT with a 962 ps target. The first pair used
Yosys's default multipliers, the second the Booth multipliers that the flow has used since
(see the Booth record).

.. list-table::
   :header-rows: 1

   * - multipliers
     - ``LANES``
     - cells
     - area with macros (um2)
     - flops
     - SLVT share
   * - default
     - 2
     - 67,909
     - 16,815
     - 6,383
     - 16.7%
   * - default
     - 4
     - 122,065
     - 23,593
     - 9,597
     - 15.8%
   * - Booth
     - 2
     - 78,434
     - 17,821
     - 6,657
     - 20.3%
   * - Booth
     - 4
     - 143,242
     - 25,553
     - 9,868
     - 22.8%

``LANES`` = 2 is the nearer value and stays the default. It is still about three times the
26,000 cells that the plan assumed, mostly in the lanes' multipliers (12,000 XNOR2 and
6,000 MAJ cells at ``LANES`` = 2 without Booth). The outline is derived from the measured
area, so the tile is wider than first estimated (see the flow document).

The top's own logic came to 114,157 cells with Booth multipliers (107,846 without), against
an estimate of 17,000 to 24,000. Both counts leave out the tiles and the SRAMs.
