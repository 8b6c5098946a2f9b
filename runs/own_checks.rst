Own checks on the routed levels
===============================

The project's own checks ran for the first time on routed results: the tile of run 23 and
the top of run 24, both routed to GDS. Copies of both build folders were checked with
``make own-checks`` and its parts, on two threads, one flat run at a time. The top's
``floorplan.odb`` to ``hold.odb``, ``scan.order`` and ``scan.chains.rpt`` in that folder
come from a later top run that did not finish. Every other input named below is from run 24.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 10

   * - check
     - input
     - figure
     - verdict
   * - flat timing, func/SS
     - tile 23 and top 24, ``final.v`` and ``final.spef``
     - setup -260.7 ps (TNS -15.8 ns), hold -153.9 ps, boundary setup +119.5 ps, boundary
       hold -97.9 ps
     - fail
   * - flat timing, func/FF
     - same
     - setup +74.7 ps, hold -196.1 ps (TNS -31.5 ns), boundary hold -102.3 ps
     - fail
   * - flat timing, shift/SS
     - same
     - setup +701.1 ps, hold -153.9 ps, boundary hold -97.9 ps
     - fail
   * - flat timing, shift/FF
     - same
     - setup +834.1 ps, hold -196.1 ps, boundary hold -102.3 ps
     - fail
   * - cell mix, tile
     - tile 23 ``final.odb``
     - SLVT 14.4% of 77,073 cells, hold buffers 3.46% of the area (5,036 cells)
     - pass
   * - cell mix, top
     - top 24 ``final.odb``
     - SLVT 6.3% of 111,589 cells, hold buffers 6.98% (14,130 cells): under 8%, over the
       base design's 6%
     - fail
   * - clock tree, tile SS and FF
     - tile 23 ``final.odb`` and ``final.spef``
     - insertion 391 to 505 ps at SS (mean 421), skew 114.3 ps at SS and 89.4 ps at FF,
       SRAMs -43.0 to +35.7 ps from their launching registers
     - figures only
   * - clock tree, top SS and FF
     - top 24, with the tile 23 Liberty views
     - ``clk`` insertion 707 to 930 ps at SS, skew 223.5 ps (SS) and 179.4 ps (FF); ``hclk``
       skew 304.2 ps (SS); tiles 456 to 483 ps ahead of the registers' mean at SS; clock slew
       598.7 ps at ``wire18434/A``
     - figures only
   * - floorplan, tile
     - tile 23 ``final.odb``
     - utilization 58.8% against 56% within 1; macros, keep-outs, 319 pins on the east edge,
       layers and 4 chains pass
     - fail
   * - floorplan, top
     - top 24 ``final.odb``
     - aspect 1.599, channels 9.636 um, macros, layers and 21 chains pass; 104 supply pin
       shapes on M8 (52 a net, planned M9 only); 299 of 1,950 link cells outside their strips
     - fail
   * - supply split
     - locked limits, ``signoff/ofe_top.bumps.toml``, top 24 ``final.odb``
     - 0.5% + 2.4% = 2.9% of the 3% budget; 360 feed points on their nets' M9 straps, 60 pads
       a net with three points each, VDD and VSS pads 25 um apart
     - pass
   * - scan shift, tile
     - tile 23 ``final.v``, ``scan.order``
     - 4 of 4 chains (2,162 to 2,163 flops), in under a minute
     - pass
   * - scan shift, top
     - top 24 ``final.v`` with tile 23 ``final.v``
     - ``scan.order`` is not this netlist's; with the order traced from the netlist, chains 16
       to 20 pass and the 16 chains through the tiles shift only X (4 min 55 s)
     - fail
   * - four-state run
     - RTL
     - no X or Z on the control outputs after both resets
     - pass

Sign-off's own checks were not run here. Its ``ir`` check is the measurement of the drop at
each level, and the supply split check only holds the limits and the feed points that it
uses.

What was fixed
--------------

The Makefile's own targets stopped at the first failing run, so ``own-flat`` timed func/SS
and skipped the other three runs. Each target now runs every design, corner and mode and
fails at the end. ``own-checks`` also runs ``check_floorplan.tcl`` on both routed databases
(``own-floorplan``) and the new supply split check (``own-supply``).

``check_floorplan.tcl`` counted fillers and decaps as used area, and read 95.9% on the
routed tile. It now takes ``CORE SPACER`` cells out. Its link strip verdict read the strips
from the database's regions, which the top's placement no longer sets
(``placement_link_regions`` is 0), so it found 0 cells and failed without a figure. It now
builds the strips and finds their cells as ``ofe_top.place.tcl`` does when no region exists.

The scan stage's order of the top in the build folder belongs to the later run, and the shift
bench would have failed every flop of the top's chains for that reason alone.
``tests/scan/trace_chains.py`` follows the chains in the netlist, and ``tests/scan/run.sh``
now compares them with the stage's order before simulating:

.. code-block:: text

    FAIL: .../ofe_top/scan.order is not the order of build/ofe_top/final.v: entry 1 is
      16 tile_ld_coef[502]$_DFFE_PP_ there and 16 tile_ld_coef[499]$_DFFE_PP_ in the netlist

``CHAINS=netlist`` simulates with the traced order instead, which is how the top's shift
figure above was taken. The verdict of ``own-scan`` on the top stays a fail until a scan
order of the same run exists.

No own check held the IR split or the feed points under the bumps, so
``checks/supply_split.tcl`` was added. It reads ``ir_drop_pct`` from both locked limits files
and requires their sum within 3%. It also reads the feed points of the top's sign-off
configuration and requires each one to lie on its net's metal in the routed top, at least two
of them under each 16 um pad, and pads of the two nets at least a pad apart.

Bad inputs
----------

``checks/bad_inputs.sh`` builds each bad copy under ``build/own_bad`` and runs its check,
which must fail. It prints ``N passed, N failed``, where a pass is a check that failed as it
should. It ran in two parts (4 and 6 cases, the second after a fix to its SRAM edit), and all
ten cases passed. The two cases of the released tile views (``views_stale`` and
``views_edited``) came later and were run alone on tile run 38: both passed.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - bad input
     - result
   * - cell mix
     - the tile's ``final.odb`` with one ``AND2x2`` renamed ``hold99999``
     - ``FAIL ofe_tile hold_cells_are_buffers AND2x2_ASAP7_75t_SL 1``, exit 1
   * - clock tree
     - the tile's SPEF without the net ``clknet_leaf_1_clk_regs``
     - ``could not run: 1 drivers without parasitics``, exit 2
   * - flat timing
     - the same SPEF as each tile's parasitics
     - ``could not run: 4 drivers without parasitics`` (one in each tile), exit 2
   * - scan order
     - the tile's ``final.v`` with the 10th and 11th flops of chain 0 swapped
     - ``FAIL: chain order of build/own_bad/tile_swapped.v``, exit 1
   * - scan shift
     - the tile's ``final.v`` with the ``SE`` of chain 0's 10th flop tied low
     - ``FAIL chain 0 ... 97 of 97 bits out wrong``, exit 1
   * - floorplan, tile
     - the tile's ``final.odb`` with one SRAM turned R180
     - ``FAIL macros: g_coef_bank[0].u_coef.u_ram is R180``, exit 1
   * - floorplan, top
     - the top's ``final.odb`` with ``u_tile2`` 6 um further south
     - ``FAIL channels: tile channels 15.636 and 9.636 um, at most 10``, exit 1
   * - supply split
     - the bumps file with the first VDD point 3 um off its strap
     - ``FAIL VDD feed_points_on_straps 1 of 180 off the net's metal``, exit 1
   * - supply split
     - the tile's limits with ``ir_drop_pct = 0.7``
     - ``FAIL ir_split ... 3.10% together (limit 3.0%)``, exit 1
   * - four-state run
     - the converted netlist with the ``irq`` register holding its own value
     - ``XCHECK FAIL: 245 unknown values on the control outputs after reset``, exit 1
   * - released views (``make check-views``)
     - a copy of tile run 38's views whose ``views.done`` has its first digit changed
     - ``check-views: FAIL, the tile's build gives other views than build/own_bad/views_stale``, exit 2
   * - released views (``make check-views``)
     - a copy of tile run 38's views with the area line of ``ofe_tile_FF.lib`` set to 0
     - ``check-views: FAIL, build/own_bad/views_edited does not hold the views that its views.done lists``, exit 2

Misses
------

These stay as misses. The flat timing figures are those of sign-off's ``ofe_top:slack`` row,
whose reason now says so. The others have no row in the pending list:

* the top's hold buffers take 6.98% of its cell area, over the 6% that the design review
  gives the base design;
* the routed tile's utilization is 58.8%, outside 56% within one point;
* the top's supply pins have 52 shapes a net on M8 as well as M9;
* 299 of 1,950 cells on the tiles' link nets stand outside their strips, most of them
  repair buffers (``place15634`` and the like);
* the 16 scan chains through the tiles shift only X at the top, while the same tile netlist
  passes on its own and the top's own five chains pass. The cause was not found;
* no scan order of run 24 exists, so the top's shift bench cannot pass as ``own-scan`` runs it.

Not run
-------

The flat timing with ``SOURCE=signoff`` (no sign-off run in this build folder), the shift
bench with the kit's Verilog models, and the four-state run on a netlist (it runs on the RTL
only). Clock skew and insertion have no limit in the documents, so the clock tree check can
only fail when it cannot run.

Tile run 29
-----------

The tile's own checks ran again on run 29 (``final.odb``, ``final.spef`` and ``final.v`` of
that build, two threads):

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - cell mix
     - SLVT 14.3% of 77,855 cells; hold buffers 3.70% of the area (5,427 cells, all buffers)
     - pass
   * - floorplan
     - as for run 23, outline, pins, channels and layers
     - pass
   * - scan shift, ``final.v``
     - 4 of 4 chains (2,162 to 2,163 flops)
     - pass
   * - clock tree, SS
     - insertion 391.0 / 420.5 / 474.1 ps (min, mean, max), skew 83.1 ps; 6 of 9,735 clock
       pins over 90 ps, worst 126.8 ps at ``g_coef_bank[0].u_coef.u_ram/clk``
     - fail
   * - clock tree, FF
     - insertion 231.8 / 253.0 / 297.9 ps, skew 66.2 ps; 1 pin over 90 ps, 121.7 ps at the same
       SRAM pin
     - fail

The clock tree check now holds the SDC's 90 ps clock-net limit itself. The SDC sets it with
``set_max_transition -clock_path 90``, and a trial on run 29's routed tile showed that the
STA here reads that command but never reports a violator, even with the limit lowered to
40 ps, while a ``-data_path`` limit is reported. Sign-off's electrical check therefore passes
these pins, and its pending row says so with a 'tool:' reason. ``checks/bad_inputs.sh`` has a
case for the new verdict (a 40 ps limit on the same tile, which fails).

The worst pin is an SRAM clock fed from a tap buffer on a tree net about 180 um away: that
SRAM's neighbourhood of the tree was later than its target, so the clock stage picked an
early buffer across the tile, and the eco stage only moved the tap half way. The other five
are the inputs of tree buffers and of one SRAM tap on three trunk nets, at 91.2 to 95.5 ps:
``clknet_1_0_0_clk_regs`` (a BUFx12 with six loads) and two nets of the u_black branch, one of
which the eco stage had already given a BUFx24. The fix is in the clock stage: repeaters on a long SRAM tap, and the
eco stage's clock-net target taken from the 90 ps limit instead of the 160 ps one.

Top run 40
----------

The top's own checks ran on run 40 (its ``final.odb``, ``final.spef`` and ``final.v``, with
tile run 38's build for the tile), from the scripts of commit ``04b1aee``, where the flat
timing and clock tree checks read the SDC after the SPEF (the SDC's port budgets count from
a reference pin that it picks at the clock's mean arrival when it is read; record "Run 41: a
repair after the eco route"). Each target was run by hand with the run's files named by the
checks' variables (``ODB``, ``SPEF``, ``TOP_NETLIST``, ``TOP_SPEF``, ``NETLIST``,
``CHAIN_ORDER``, ``CHAIN_REPORT``), since the build folder held a later run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - cell mix
     - SLVT 7.9% of 105,419 cells; hold buffers 5.23% of the cell area (10,302 cells, all
       buffers; under 6% planned for the base)
     - pass
   * - clock tree, SS
     - clk insertion 619.1 / 653.7 / 687.4 ps (min / mean / max), skew 68.3 ps; hclk 191.0 /
       203.3 / 271.6 ps; 11 of 16,229 clock pins over 90 ps, worst 189.6 ps at
       ``clkbuf_leaf_19_hclk/A``
     - fail
   * - clock tree, FF
     - clk insertion 358.9 / 377.2 / 411.7 ps, skew 52.7 ps; 7 pins over 90 ps, worst 186.3 ps
       at the same pin
     - fail
   * - flat timing, func SS
     - setup -30.8 ps (TNS -1,634.2 ps) from ``m_axi_arready`` into
       ``u_axi.u_rx.desc_mem[28][1]``, hold +9.7 ps; tile boundary setup +5.8 ps
       (``scan_in[9]`` into ``u_tile2``), boundary hold +18.1 ps
     - fail
   * - flat timing, func FF
     - setup +85.9 ps, hold -30.6 ps (TNS -164.7 ps) at the tile boundary,
       ``tile_ld_coef[384]`` into ``u_tile0/g_coef_bank[0].u_coef.wdata[0]``, then -10.1 ps into
       ``u_tile3`` and -7.4 to -6.1 ps on three more paths into ``u_tile0``
     - fail
   * - flat timing, shift SS and FF
     - setup +631.6 and +802.7 ps; hold +18.1 ps at SS, -30.6 ps at FF on the same path
     - fail at FF
   * - floorplan on the routed top
     - aspect 1.599, channels 9.636 um, macros, halos, layers, 21 chains pass; 104 pin faults
       (the supply pins' shapes on M8), 303 of 1,653 link cells outside their strips
     - fail
   * - scan shift simulation of the routed netlist
     - 21 of 21 chains, every flop in order
     - pass

The flat hold miss is the sign-off's (-16.9 ps there, with the tile's Liberty model) 13.7 ps
worse, and four more boundary paths miss in flat timing alone, so the tile's Liberty model
reads hold into the tile up to about 14 ps better than its netlist does.

The flat timing check printed the whole die's worst slack but not its paths; it now notes
the five worst endpoints of each side as well (``setup_worst``, ``hold_worst``). Run again at
func SS on run 40, the setup misses are input paths into the AXI master: -30.8 ps from
``m_axi_arready`` to ``u_axi.u_rx.desc_mem[28][1]``, -30.0 ps from ``m_axi_rvalid`` to
``u_axi.u_rx.desc_rd[4]``, and more of the same kind (run 37's -71.4 ps into
``u_axi.u_rx.desc_mem`` was of that kind too). The sign-off's input setup with the tile's
Liberty views passes them. A likely cause, not checked here: the SDC's input budgets count
from the registers' mean clock arrival, and in the flat netlist that mean takes in the tiles'
own registers as well. The checks' changed scripts were seen to fail on their bad inputs again
(``checks/bad_inputs.sh clock clock_slew flat``: 3 passed). The supply split and the
four-state run were not run on run 40.

That cause was then checked on run 40 at func SS, with a session that read the SDC as the
flat check does and printed the reference pins and the clock's mean arrival: clk's reference
pin was ``u_tile3/g_lane[0].u_red.step_low_9[0][8]$_DFF_P_/CLK``, and the mean 669.1 ps
over 47,204 registers, against 611.3 ps over the top's own 12,570 (the tiles' 34,628 at
690.1 ps, the top's 6 SRAMs at 579.3 ps). In the top's own session the tiles and the SRAMs
are macros and are no registers of the mean, so the flat check gave every clk port budget
about 58 ps less than the sign-off did. The flat check now reads the SDC while
``all_registers`` gives only the top's own standard-cell registers, and notes the reference
pins it got. Run again at func SS on run 40 (check scripts of the next commit): clk's
reference ``u_axi.u_rx.previous[15]$_DFF_P_/CLK``, hclk's ``handover_width[4]$_DFFE_PP_/CLK``
as before; setup -24.0 ps, only at ``scan_out[4]`` from ``u_tile1`` (the sign-off's -19.2 ps
output setup), then +3.1 ps; the AXI input paths pass. Hold and the boundary figures are as
above. Run again at func FF and at shift SS and FF on run 40 with the same scripts: setup
+85.9, +631.6 and +802.7 ps and hold -30.6 ps at FF in both modes on the same tile-boundary
path (+18.1 ps at shift SS), as in the table above; only the boundary setup at func FF moved
with the reference pin, to +277.9 ps at ``scan_out[4]`` (was +321.2 ps at ``scan_in[9]``).

Why the tile's Liberty model reads hold into the tile better than its netlist: a session on
tile run 38's final netlist and SPEF at FF, with the tile's SDC as the views read it, wrote
the model three times with ``write_timing_model``: with the SDC's derates, with every derate
set to 1.0, and with an early clock derate of 1.05 on top. Each time ``ld_coef[0]`` got the
same hold constraints, 164.3 ps rising and 173.1 ps falling, so the model leaves the 5% (and
the SRAMs' 10%) on-chip-variation derates out. The same session's own hold check of that pin
with the derates (capture clock at 247.8 ps, library hold 5.6 ps, 56.0 ps from the pin to
``g_coef_bank[0].u_coef.wdata[0]``) needs 197.4 ps, 24.3 ps more than the model. The top's
sign-off of run 40 read the model's 173.1 ps on this path (-16.9 ps); flat timing read
-30.6 ps. A clk port slew of 0 to 90 ps moved that pin's hold slack by 1.0 ps only. So the
top's hold at the tile inputs needs that much more than the views show, or views whose
constraints carry the derates. Neither is in the flow yet; a change to the views builds the
top again from its floorplan.

Top run 42
----------

The top's own checks ran on run 42 (its ``final.odb``, ``final.spef`` and ``final.v`` after
the fix stage's whole route and the trim, with tile run 38's build for the tile) from the
scripts of commit ``25f04e9``, with ``make own-mix own-clock own-scan own-flat own-floorplan
own-supply`` and ``tests/xcheck/run.sh`` while the sign-off command ran:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - cell mix
     - SLVT 8.5% of 102,529 cells; hold buffers 6.16% of the cell area (11,958 cells, all
       buffers): under 8%, over the 6% planned for the base (run 40: 5.23%); the eco stage
       added 5,006 hold buffers for a 20 ps margin ahead of its full route
     - fail (planned share)
   * - clock tree, SS
     - clk insertion 709.9 / 743.3 / 788.2 ps (min / mean / max), skew 78.3 ps; hclk 190.4 /
       194.9 / 217.3 ps, skew 26.9 ps; 5 of 16,310 clock pins over 90 ps, worst 129.7 ps at
       ``clkbuf_0_u_warp.g_fifo[0].u_clock_gate.clk/A`` (run 40: 11, 189.6 ps)
     - fail
   * - clock tree, FF
     - clk insertion 412.4 / 434.0 / 481.4 ps, skew 69.0 ps; hclk 106.1 / 110.6 / 133.4 ps;
       1 pin over 90 ps, 105.1 ps at ``u_ref1.u_ram/clk``
     - fail
   * - flat timing, func SS
     - setup +3.4 ps, hold +9.7 ps; tile boundary setup +74.6 ps, hold +57.9 ps
     - pass
   * - flat timing, func FF
     - setup +93.8 ps, hold +3.0 ps (inside each tile, ``g_lane[0].u_red.product_5[0][159]``
       to ``bank_wdata_q[0][2]/SI``); tile boundary setup +366.5 ps, hold +14.4 ps
     - pass
   * - flat timing, shift SS and FF
     - setup +667.1 and +813.4 ps; hold +27.7 and +7.2 ps; boundary hold +57.9 and +14.4 ps
     - pass
   * - scan shift simulation of the routed netlists
     - top 21 of 21 chains (12,980 flops), tile 4 of 4 (8,649 flops), every flop in order
     - pass
   * - floorplan on the routed top (``make own-floorplan``)
     - aspect 1.599, channels 9.636 um, macros, halos, layers, 21 chains pass; 104 pin faults
       (the supply pins' shapes on M8), 261 of 1,632 link cells outside their strips (run
       40: 303 of 1,653); the tile's routed utilization 59.4% against 56% (tile run 38)
     - fail
   * - four-state run (``tests/xcheck/run.sh``)
     - no X or Z on the control outputs after reset
     - pass
   * - supply split and feed points (``make own-supply``)
     - 0.5% + 2.4% = 2.9% (at most 3.0%); 180 feed points a net on its straps, 60 pads of two
       or more points each, pads 25 um apart
     - pass

The tile clock figures are those of tile run 38 as before (6 pins over 90 ps at SS, worst
126.8 ps). Flat hold at the tile boundary now passes at FF (+14.4 ps; run 40: -30.6 ps).
Run 42's fix stage found no tile input under its wider margin there and added no hold
buffer, so the gain comes from the stages before it; which change gave it was not looked
into. The flat and
sign-off setup agree (+3.4 ps at func SS); flat hold at func FF (+3.0 ps) is the tile's own
path, which the sign-off times inside the tile's model.

Top run 45
----------

The own checks ran on top run 45 (its ``final.odb``, ``final.spef`` and ``final.v`` after
the fix stage's whole route and the trim, on the RTL with the row cache's stamp and the
done report's mends, with tile run 38's rebuild for the tile) with ``make own-checks`` from
commit ``cd047c5``, beside the top's automotive ECO:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - cell mix
     - SLVT 8.6% of 102,370 cells; hold buffers 5.89% of the cell area (11,426 cells, all
       buffers), under the 6% planned for the base and the 8% limit (run 42: 6.16%)
     - pass
   * - clock tree, SS
     - clk insertion 667.5 / 712.0 / 773.5 ps (min / mean / max), skew 106.0 ps; hclk 215.8 /
       219.7 / 223.8 ps, skew 8.0 ps; 6 of 16,222 clock pins over 90 ps, worst 185.5 ps at
       ``clkbuf_0_hclk/A``, the root buffer of the ``hclk`` tree, fed from its port
     - fail
   * - clock tree, FF
     - clk insertion 388.1 / 418.6 / 468.5 ps, skew 80.5 ps; hclk 121.4 / 124.9 / 128.3 ps;
       3 pins over 90 ps, worst 120.1 ps at ``clkbuf_0_hclk/A``
     - fail
   * - flat timing, func SS
     - setup +4.3 ps, hold +9.7 ps; tile boundary setup +70.6 ps, hold +65.6 ps
     - pass
   * - flat timing, func FF
     - setup +76.4 ps, hold +3.0 ps (inside the tiles); tile boundary setup +370.5 ps, hold
       +17.9 ps
     - pass
   * - flat timing, shift SS and FF
     - setup +697.3 and +828.2 ps; hold +27.7 and +7.2 ps; boundary hold +65.6 and +17.9 ps
     - pass
   * - scan shift simulation of the routed netlists
     - top 21 of 21 chains (12,980 flops), tile 4 of 4 (8,649 flops), every flop in order
     - pass
   * - floorplan on the routed top (``make own-floorplan``)
     - aspect 1.599, channels 9.636 um, macros, halos, layers, 21 chains pass; 104 pin faults
       (the supply pins' shapes on M8), 340 of 1,654 link cells outside their strips; the
       tile's routed utilization 59.4% against 56% (tile run 38)
     - fail
   * - four-state run (``tests/xcheck/run.sh``)
     - no X or Z on the control outputs after reset
     - pass
   * - supply split and feed points (``make own-supply``)
     - 0.5% + 2.4% = 2.9% (at most 3.0%); 180 feed points a net on its straps, 60 pads of two
       or more points each, pads 25 um apart
     - pass

The tile's figures are those of tile run 38 (6 clock pins over 90 ps at SS, worst 126.8 ps).

Automotive-grade ECO revision: tile run 49 rebuilt
--------------------------------------------------

The own checks that judge a routed database ran for the first time on an ECO database:
``make own-checks-eco`` at commit ``9d34c3b`` (two threads a check, one at a time, partly
beside the tile ECO's sign-off run), on the tile's ECO revision built by ``make automotive`` from
synthesis in an empty build folder at commit ``99c7a88``, whose tile flow is that of
``46d3699``. The build repeats run 49: the repair added or resized 844 cells of the 2,441
that 3% allows, the second slew repair resized 11 drivers of the 19 pins over its target
and rerouted 22 nets, and the final report reads setup +5.1 ps at SS and hold +8.0 ps at FF.
The clock trees are judged with the tile's func SDC followed by its ``eco.sdc``; the clock
slew limit is the func SDC's 90 ps, which the ECO keeps.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - cell mix
     - SLVT 14.2% of 78,547 standard cells (11,133); hold buffers 3.76% of the cell area
       (5,564 cells, all buffers: 5,539 BUFx2, 22 BUFx3, 3 BUFx6f)
     - pass
   * - clock tree, SS
     - clk insertion 391.2 / 421.5 / 473.5 ps (min / mean / max), skew 82.3 ps; 7 of 9,735
       clock pins over 90 ps, worst 126.6 ps at ``g_coef_bank[0].u_coef.u_ram/clk``
     - fail
   * - clock tree, FF
     - clk insertion 231.9 / 253.5 / 297.5 ps, skew 65.6 ps; 1 pin over 90 ps, 121.5 ps at
       ``g_coef_bank[0].u_coef.u_ram/clk``
     - fail
   * - scan shift simulation of the ECO netlist (``build/ofe_tile_eco/final.v``)
     - 4 of 4 chains (2,162, 2,162, 2,162 and 2,163 flops), every flop in order against the
       base's scan order
     - pass
   * - floorplan on the ECO database
     - macros, halos, pins, layers, 8,649 scan flops on 4 chains pass; routed utilization
       59.8% against 56% within 1 point
     - fail
   * - the top's parts (cell mix, clock tree at SS and FF, scan shift, flat timing in both
       modes at SS and FF, floorplan)
     - could not run: no ``build/ofe_top_eco/final.odb`` or ``final.v`` (no routed top ECO
       database exists)
     - fail

The same clock check on the base tile of this build (its ``final.odb`` with the func SDC)
finds 6 pins over 90 ps at SS, worst 126.8 ps at the same SRAM pin, and the floorplan
check its routed utilization at 59.4%, as on run 38. A copy of the clock check that prints
every pin over the limit (outside the repository) named them: at SS the base's six are
``g_coef_bank[0].u_coef.u_ram/clk`` (126.8 ps), ``sram_clock_tap_4/A`` (95.5),
``clkbuf_2_1_0_clk_regs/A`` (95.5), ``clkbuf_5_2__f_g_lane[0].u_black.clk/A`` and its
``_clone`` (95.0 each) and ``clkbuf_5_1__f_g_lane[0].u_black.clk/A`` (91.2); on the ECO
those read 126.6, 96.8, 96.7, 96.1, 96.1 and 90.6 ps, and a seventh,
``clkbuf_5_3__f_g_lane[0].u_black.clk/A``, reads 90.3 ps. The ECO leaves every cell that
drives a clock net as it is, so these moves come from the wires around the clock nets,
which the ECO's route changes; that was not traced further. The ECO's added cells raise the
routed utilization by 0.4 points.

The top's parts fail because there is no routed top ECO database: run 48's build was not
kept and run 52 has no route result. So flat timing of the die with the ECO's
SDC has never run, and the hold across the tile boundary at 10 ps of hold uncertainty is
unmeasured (pending row ``own:ofe_top_eco:flat_timing``).
