Runs
====

One row per run of the flow that decided something. Slack is at SS with the functional
SDC: 5% derates, 29 ps setup and 5 ps hold uncertainty, scan flops in, ideal clocks and
placement parasitics. Area is standard-cell area, taps and buffers included. Utilization
is that area over the core less the macros. From the clock tree on, clocks are propagated;
routed runs give slack on extracted parasitics, global-route overflow and the detailed
router's own violation count.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - cells
     - area (um2)
     - utilization
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - SLVT
     - record
   * - 1
     - ``ofe_tile``, default multipliers
     - place
     - 86,478
     - 10,371
     - 61.9%
     - -326.1
     - -66.3
     - -4.8
     - -
     - -
     - not counted
     - Booth multipliers in the tile
   * - 2
     - ``ofe_tile``, Booth
     - place
     - 95,072
     - 11,243
     - 54.9%
     - -211.9
     - -44.2
     - -4.8
     - -
     - -
     - not counted
     - Booth multipliers in the tile
   * - 3
     - ``ofe_tile``, growth 1.127
     - place
     - 95,254
     - 11,306
     - 55.9%
     - -215.7
     - -41.0
     - -4.8
     - -
     - -
     - 10.5%
     - placed tile
   * - 4
     - ``ofe_tile``, new RTL
     - place
     - 103,985
     - 12,623
     - 54.7%
     - -271.9
     - -44.9
     - -4.8
     - -
     - -
     - not kept
     - placed tile
   * - 5
     - ``ofe_tile``, new RTL, growth 1.11
     - place, views
     - 78,183
     - 10,272
     - 54.7%
     - -228.6
     - -35.2
     - -4.4
     - -
     - -
     - 5.5%
     - placed tile
   * - 6
     - ``ofe_top``
     - power grid; global placement unfinished
     - 133,900
     - 17,772
     - n/a
     - -451.7 (floorplan)
     - -0.6 (floorplan)
     - -0.4 (floorplan)
     - -
     - -
     - 9.7%
     - placed top
   * - 7
     - ``ofe_tile``, halo blockages, growth 1.085
     - place, views
     - 78,018
     - 10,263
     - 55.9%
     - -190.0
     - -32.5
     - -4.4
     - -
     - -
     - 5.5%
     - placed tile
   * - 8
     - ``ofe_tile``, setup repair after placement
     - stopped in place
     - 78,018
     - 10,263
     - 55.9%
     - -188.6 (start)
     - -78.5 (start)
     - n/a
     - -
     - -
     - 5.5%
     - placed tile
   * - 9
     - ``ofe_top``, wirelength-driven, no repair
     - global placement; detailed placement failed
     - 147,233
     - 19,522
     - n/a
     - -1,260.8 (no repair)
     - -2,270.9
     - 26.6
     - -
     - -
     - 12.5%
     - placed top
   * - 10
     - ``ofe_tile``, scan chains on run 7
     - scan
     - 77,770
     - 10,245
     - 55.9%
     - -198.8
     - -38.8
     - -4.4
     - -
     - -
     - 5.6%
     - scan chains
   * - 11
     - ``ofe_top``, scan chains on run 9
     - scan (on the global placement)
     - 147,228
     - 19,521
     - n/a
     - -1,260.2
     - -2,313.6
     - 0.9
     - -
     - -
     - 12.5%
     - scan chains
   * - 12
     - ``ofe_top``, rows fixed, ``scan_en`` tree, repair on, timing-driven
     - place
     - 153,690
     - 20,968
     - 34.3%
     - -498.2
     - -173.5
     - 43.8
     - -
     - -
     - 6.0%
     - placed top
   * - 13
     - ``ofe_tile``, Kogge-Stone synthesis, repair by Vt swaps and sizing
     - place
     - 76,249
     - 10,254
     - 53.3%
     - -2.7
     - -0.009
     - -6.3
     - -
     - -
     - 11.0%
     - tile from synthesis to GDS
   * - 14
     - ``ofe_tile``, SRAMs hung on register-tree nets
     - cts (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - tile from synthesis to GDS
   * - 15
     - ``ofe_tile``, ``scan_en`` tree, full pass
     - final, GDS
     - 78,584
     - 10,738
     - 56.4%
     - -50.3
     - -0.365
     - -21.9 (FF)
     - 0
     - 4
     - 12.1%
     - tile from synthesis to GDS
   * - 16
     - ``ofe_top``, new warp unit and AXI master
     - place
     - 105,205
     - 13,686
     - 21.3%
     - -1.2
     - -0.003
     - 27.8
     - -
     - -
     - 5.6%
     - top placed with the new units
   * - 17
     - ``ofe_top``, tile views from the placed tile
     - cts (stopped)
     - 113,200
     - 15,514
     - 24.2%
     - -23,256.6
     - -28,024.6
     - -22,248.7
     - -
     - -
     - 5.7%
     - top placed with the new units
   * - 18
     - ``ofe_top``, on the routed tile's views
     - place
     - 104,975
     - 13,637
     - 21.2%
     - -2.8
     - -0.010
     - 35.5
     - -
     - -
     - 5.7%
     - top placed with the new units
   * - 19
     - ``ofe_top``, run 18 through the clock tree
     - cts
     - 106,463
     - 13,953
     - 21.7%
     - -495.1
     - -3.217
     - -217.9
     - -
     - -
     - 6.7%
     - top placed with the new units
   * - 20
     - ``ofe_top``, run 19 through hold repair
     - hold
     - 117,364
     - 14,751
     - 23.0%
     - -446.3
     - -4.498
     - -184.1
     - -
     - -
     - 6.1%
     - top placed with the new units
   * - 21
     - ``ofe_tile``, run 15's routed database, extracted apart
     - final, GDS
     - 78,584
     - 10,738
     - 56.4%
     - -50.3
     - -0.365
     - -21.9 (FF)
     - 0
     - 4
     - 11.7%
     - tile from synthesis to GDS
   * - 22
     - ``ofe_tile``, new grid, tree and outline at 56%, first synthesis
     - groute (views for the top)
     - 79,382
     - 10,648
     - 58.4%
     - -51.4
     - -1.211
     - -2.4
     - 0
     - -
     - 12.1%
     - tile from synthesis to GDS
   * - 23
     - ``ofe_tile``, register arrays mapped first, outline and pins of run 22
     - final, GDS, views
     - 80,609
     - 10,714
     - 58.8%
     - -24.7
     - -0.138
     - -22.8 (FF)
     - 0
     - 0
     - 13.7%
     - tile from synthesis to GDS
   * - 24
     - ``ofe_top`` on run 22's tile views, first pass to GDS
     - final, GDS
     - 120,419
     - 15,040
     - 26.9%
     - -260.7
     - -12.448
     - -196.1 (FF)
     - 0
     - 5
     - 4.7%
     - Top to global and detailed route on run 22's tile (run 24)
   * - 25
     - ``ofe_tile``, run 23's routed database through the eco stage
     - final, GDS, views
     - 81,231
     - 10,792
     - 59.2%
     - -19.7
     - -0.072
     - +7.1 (FF)
     - 0
     - 0
     - 13.9%
     - Hold and setup ECO trials on the routed tile
   * - 26
     - ``ofe_top``, tiles tapped from the port, chains by clock gate, one setup round
     - groute (detailed route stopped by the time-out)
     - 113,027
     - 14,439
     - 25.8%
     - -113.5
     - -0.756
     - -0.6
     - 0
     - -
     - 7.9%
     - Top with the tiles tapped from the port and chains by clock gate (run 26)
   * - 27
     - ``ofe_tile``, run 23's routed database, eco stage with useful skew and port-register move
     - final, GDS, views
     - 81,399
     - 10,816
     - 59.4%
     - -10.4
     - -0.011
     - +8.6 (FF)
     - 0
     - 0
     - 13.9%
     - Useful skew and the port-register move (run 27)
   * - 28
     - ``ofe_tile``, run 23's routed database, eco stage with both corrections
     - final, GDS, views
     - -
     - -
     - -
     - +3.0
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - -
     - Run 28
   * - 29
     - ``ofe_tile`` from synthesis, eco stage with clock-net slew and the port register's gate nets
     - final, GDS, views; SIGNOFF PASS
     - 81,391
     - 10,816
     - 59.4%
     - +9.6
     - 0.0
     - +3.0 (FF)
     - 0
     - 0
     - 13.6%
     - Run 29: clock-net slew and the port register
   * - 30
     - ``ofe_top`` on tile run 29's global-route views, flow of run 26
     - final, GDS
     - 112,698
     - 14,406
     - 25.8%
     - -100.6
     - -0.961
     - -21.0 (FF)
     - 0
     - 1
     - 5.9%
     - Top routed on the tile's global-route views (run 30)
   * - 31
     - ``ofe_tile``, run 29's routed database, eco trial with clock nets rebuffered to 80 ps (not landed)
     - final, GDS
     - 81,713
     - 10,842
     - 59.5%
     - -54.1
     - -0.726
     - +0.4 (FF)
     - 0
     - 0
     - 13.6%
     - Clock nets rebuffered for the 90 ps limit (run 31, not landed)
   * - 32
     - ``ofe_top`` on tile run 29's routed views: a tie cell a load, ``clk`` alone at the spine's middle, wider grid, slew repair at global route, eight threads
     - final, GDS
     - 111,837
     - 14,404
     - 25.8%
     - -68.9
     - -2.072
     - -50.2 (FF)
     - 0
     - 0
     - 8.7%
     - Top run 32 on the routed tile's views
   * - 33
     - ``ofe_tile`` from run 29's scan stage: SRAM clock repeaters, tree repair at 60 ps, eco clock sizing at 85 ps (not landed)
     - final, GDS, views
     - 81,023
     - 10,788
     - 59.2%
     - -1.1
     - -0.001
     - -0.4 (FF)
     - 0
     - 0
     - 13.4%
     - SRAM clock repeaters and the 90 ps clock-net limit (run 33)
   * - 34
     - ``ofe_tile``, run 33 from its eco stage with eco margins of 12 ps (setup) and 20 ps (hold), then the Vt-swap trim (not landed)
     - final, trim, GDS, views, sign-off
     - 84,030
     - 11,008
     - 60.4%
     - +4.4
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 13.0%
     - SRAM clock repeaters and the 90 ps clock-net limit (run 33)
   * - 35
     - ``ofe_top``, run 32 from its eco stage: the clock mended on the extracted wires, setup, slew and hold repair, a full route, then the Vt-swap trim
     - eco, final, trim, GDS, sign-off
     - 112,584
     - 14,494
     - 25.9%
     - -42.0
     - -0.846
     - -5.5 (FF)
     - 0
     - 0
     - 8.9%
     - Top run 35: the clock mended on the routed top
   * - 36
     - ``ofe_top`` from synthesis with the receive side's write register, on tile run 29's views, AHB pins at the channel mouth
     - global route, stopped
     - 111,926
     - 14,469
     - 25.9%
     - -623.5 (``hclk``, before repair)
     - -14.085
     - -131.8 (before repair)
     - 672 gcells at 30 iterations
     -
     - 7.3%
     - Top runs 36 and 37: the receive side's write register and the AHB pins
   * - 37
     - ``ofe_top``, run 36's synthesis placed again with the AHB pins beside the south strip and 100 congestion iterations
     - eco, final, trim, GDS, sign-off
     - 109,281 before fill
     - 14,248 before fill
     - 25.5%
     - +3.1
     - 0
     - -10.7 (FF)
     - 0
     - 0
     - 8.1%
     - Top runs 36 and 37: the receive side's write register and the AHB pins
   * - 38
     - ``ofe_tile`` from synthesis on a new machine, run 29's settings
     - final, GDS, views (released to ``views/ofe_tile``); SIGNOFF PASS
     - 81,391
     - 10,816
     - 59.4%
     - +9.6
     - 0.0
     - +3.0 (FF)
     - 0
     - 0
     - 13.6%
     - Run 38: run 29 built again on a new machine
   * - 39
     - ``ofe_top`` trial on tile run 38's clock-tree views, leaf split at 40 um gaps
     - clock tree
     - 102,768
     - 13,700
     - 24.5%
     - +4.5
     - 0.0
     - -58.0
     - -
     - -
     - 7.6%
     - Runs 39 and 40: the rtl check's queue registers and the register file's clock leaf
   * - 40
     - ``ofe_top`` on tile run 38's released views, leaf split at 40 um gaps, eco margins of 20 ps hold and 25% slew
     - GDS, with the trim (cells, area, utilization and SLVT share with fill); sign-off stopped in drc
     - 369,320
     - 53,589
     - 95.8%
     - +3.1
     - 0.0
     - -16.9
     - 0
     - 0
     - 5.7%
     - Runs 39 and 40: the rtl check's queue registers and the register file's clock leaf
   * - 41
     - ``ofe_top``, run 40 from its eco route, with the first version of the fix stage (repeaters on clock loads over 85 ps, the tiles' clock wires included)
     - final, with the trim (with fill; not streamed, no sign-off)
     - 369,371
     - 53,589
     - 95.8%
     - +3.2
     - 0.0
     - -24.9
     - 0
     - 0
     - 5.7%
     - Run 41: a repair after the eco route
   * - 42
     - ``ofe_top`` on the current RTL (warp unit size change), tile run 38's views; fix stage
       with the whole route (``25f04e9``)
     - GDS, with the trim (cells, area, utilization and SLVT share with fill); sign-off slack
       passes (setup +3.4 ps at SS, hold +15.2 ps at FF); the fix stage's first route of
       the changed nets alone stopped on DRT-1231
     - 363,609
     - 53,589
     - 95.8%
     - +3.4
     - 0.0
     - +15.2
     - 0
     - 0
     - 6.2%
     - Run 42: the top on the current RTL, to the fix stage's route; Run 42's fix stage
       again: pin access in a session of its own, then the whole route
   * - 43
     - ``ofe_top`` on the mended RTL (row-cache stamp, done report across a core reset,
       ``f47f916``), tile run 38's views, no waiver (``85ad5a7``)
     - detailed route, no violation; the eco stage's full route ended by its time-out and,
       on its second try, by the machine's shutdown: no eco database
     - 105,044
     - 13,935
     - 24.9%
     - -9.3
     - -131.6
     - +17.9
     - 0
     - -
     - 8.2%
     - Run 43: the top on the mended RTL
   * - 44
     - ``ofe_tile`` automotive-grade ECO (``automotive.tcl``) on the tile's base final
       database (run 38 rebuilt), 10 ps hold uncertainty, 120 ps slew
     - GDS (``50ceb06``); the route of its 1,302 nets clean; sign-off stopped in drc with
       frozen (the trim's Vt swap of a clock tap), electrical (6 pins over 120 ps) and hold
       failing; cells and area after the repair, slack from the final stage
     - 81,825
     - 10,881
     - 59.7%
     - +3.1
     - 0.0
     - -0.8
     - -
     - 0
     - 13.6%
     - Automotive-grade ECO revision
   * - 45
     - ``ofe_top`` from ``25d40a7`` (run 43's RTL and flow) on a new machine; fix stage on
       from ``b9c971c``
     - GDS, with the trim (cells, area, utilization and SLVT share with fill; slack from the
       flow's final report); sign-off ``SIGNOFF OPEN``, 27 checks pass, size, electrical
       (5 pins over 160 ps) and clocks (port skew 59.4 ps) open
     - 363,079
     - 53,589
     - 95.8%
     - +4.3
     - 0.0
     - +4.8
     - 0
     - 0
     - 6.2%
     - Run 45: run 43 again on a new machine
   * - 46
     - ``ofe_tile`` automotive ECO, run 44 with hold margin 10 ps, slew margin 25% and the
       trim keeping clock-net drivers (``2ae942f``)
     - GDS; not signed off: the route of 3,641 nets took resized registers' clock nets
       another way; cells and area after the repair, slack after the trim
     - 82,610
     - 10,979
     - 60.3%
     - -36.0
     - -0.049
     - -28.6
     - -
     - 0
     - 13.6%
     - Automotive-grade ECO revision
   * - 47
     - ``ofe_tile`` automotive ECO: registers and clock gates kept out of the repairs, slew
       margin 15%, hold margin 10 ps (``4ca279a``)
     - GDS, sign-off: 25 checks pass, electrical open (4 pins over 120 ps, one the frozen
       tree's SRAM clock pin); on its bit-identical rebuild at ``83f65dc`` ``SIGNOFF
       OPEN``, 28 pass; cells and area after the repair, slack after the trim
     - 82,083
     - 10,899
     - 59.8%
     - +5.1
     - 0.0
     - +8.0
     - -
     - 0
     - 13.6%
     - Automotive-grade ECO revision
   * - 48
     - ``ofe_top`` automotive ECO on run 45, over the tile's run 47; every signal net but
       the clock nets routed again (``cd047c5``)
     - GDS, with the trim (figures as run 45's; hold at FF under 10 ps of uncertainty);
       sign-off ``SIGNOFF OPEN``, 27 checks pass, size, electrical (10 pins over 120 ps),
       clocks (port skew 58.1 ps) and levels (the tile ECO's electrical) open
     - 365,290
     - 53,589
     - 95.8%
     - +3.4
     - 0.0
     - +3.3
     - -
     - 0
     - 6.3%
     - Automotive-grade ECO revision
   * - 49
     - ``ofe_tile`` automotive ECO: run 47 with a second slew repair on the route's
       extraction, 11 drivers resized and their 22 nets routed again (``cd66592``)
     - GDS; sign-off ``SIGNOFF OPEN``, 28 checks pass, electrical open (only the frozen
       tree's SRAM clock pin over 120 ps); cells and area before the second repair's resizes,
       slack after the trim
     - 82,083
     - 10,899
     - 59.8%
     - +5.1
     - 0.0
     - +8.0
     - -
     - 0
     - 13.8%
     - Automotive-grade ECO revision
   * - 51
     - ``ofe_top``: run 45's flow again from synthesis on another machine (``46d3699`` to
       ``4d8aaed``)
     - final database, with the trim (cells, area, utilization and SLVT share with fill;
       slack from the flow's final report); no GDS, not signed off; differs from run 45
       from its global route on (4 pins over 160 ps)
     - 363,191
     - 53,589
     - 95.8%
     - +3.1
     - 0.0
     - +4.9
     - 0
     - 0
     - 6.2%
     - Run 51: run 45's flow again from synthesis, on another machine

Cell counts at synthesis are in the record of the tile's size at two lane counts, and those
of the warp unit and the AXI master alone in their own records. Holds of -4 to -5 ps before
the clock tree are the 5 ps hold uncertainty on flops that share an ideal clock. Run 15's
cells and area are before fill and without taps, its utilization is that of the last
stage before fill, and its slack is from the final stage on extracted parasitics, SS for
setup and FF for hold. Its DRC column is the detailed router's own count; the sign-off
decks found far more (record "Tile from synthesis to GDS").
