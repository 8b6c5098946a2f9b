Talkeetna-OFE implementation flow
=================================

The design is built in two levels. The solver tile ``ofe_tile`` is hardened once and placed
four times in ``ofe_top``, which sees it through an abstract LEF and a Liberty model of its
own. Both levels go through the same Yosys and OpenROAD scripts, one Tcl script a stage,
driven by the ``Makefile`` at the root of the repository. Each stage reads the checkpoint of
the one before and writes its own ``.odb`` and a few short reports under ``build/<design>/``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make tile``
     - ``ofe_tile`` to GDS, then its views for the top
   * - ``make top``
     - ``ofe_top`` to GDS on the tile's released views (``views/ofe_tile``) and the tile's
       GDS, and its bumps' feed points
   * - ``make release-views``
     - the tile's views copied from its build to ``views/ofe_tile``, for the top
   * - ``make check-views``
     - fails if the tile's build gives other views than the released ones (part of
       ``make signoff``)
   * - ``make <stage> DESIGN=<design>``
     - one stage and those before it: ``synth``, ``floorplan``, ``pdn``, ``global_place``,
       ``place``, ``scan``, ``cts``, ``hold``, ``groute``, ``droute``, ``eco``, ``fix`` (top
       only), ``final``, ``gds``
   * - ``make automotive``
     - the tile's automotive-grade ECO revision in ``build/ofe_tile_eco``, from the tile's
       routed base
   * - ``make automotive-top``
     - the top's ECO revision in ``build/ofe_top_eco``, from the top's routed base and over
       the tile's ECO revision, which it builds first
   * - ``make signoff``
     - both revisions of both levels: ``make tile`` and ``make top``, then ``make
       check-views``, ``signoff run`` on the tile and the top, ``make own-checks``, and ``make
       signoff-eco``; every part runs, and the target fails at the end if one failed
   * - ``make signoff-eco``
     - the ECO revision: ``make automotive-top``, ``signoff run`` on
       ``signoff/ofe_tile_eco.toml`` and then ``signoff/ofe_top_eco.toml``, and ``make
       own-checks-eco``
   * - ``make own-checks``, ``make own-checks-eco``
     - the project's own checks on the base's routed databases, or on the ECO's
       (``REVISION=eco`` for each of ``own-mix``, ``own-clock``, ``own-scan``, ``own-flat``
       and ``own-floorplan``)
   * - ``make bumps``
     - the top's feed points, copied to ``signoff/ofe_top.bumps.toml``
   * - ``make check DESIGN=<design>``
     - the floorplan and scan targets on the placed database
   * - ``make ci-place``
     - the tile through global placement, then the same check on that database
   * - ``make early``
     - ``signoff run --early`` on the placed tile
   * - ``make lanes``
     - the tile synthesized at ``LANES`` = 2 and 4, for the cell counts

The tile is built at its RTL default, ``LANES`` = 2, the count nearest the planned 26,000
cells (the run record "Tile size at two lane counts" has both counts). The ``LANES`` make
variable serves that study only.

A stage runs again only when the content of one of its inputs changes. Each stage has a
``.sha`` stamp, the hash of its input files (scripts, settings, constraints, the RTL or the
previous checkpoint), which is rewritten only when that hash changes, so touching a file or
checking it out again does not rebuild anything. ``make`` runs OpenROAD with ``-threads 8``
(``FLOW_THREADS`` sets another count), and a run repeats exactly only at the same count.
The tile's builds do; the top's repeat up to the hold stage and then part at the global
route, whose hold before repair read +18.5, +18.8 and +16.5 ps in runs 43, 45 and 51 on the
same placement (record "Run 51: run 45's flow again from synthesis, on another machine").
OpenRCX rewrites the wires it extracts and drops the router's patches, so no stage writes a
database after ``extract_parasitics``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - work
   * - synth
     - ``flow/scripts/synth.tcl``
     - Yosys with ``read_slang``, Booth multipliers, Kogge-Stone carry trees, flops from the
       LVT library, logic by ABC over the LVT, RVT and SLVT libraries at SS with a 962 ps
       target
   * - floorplan
     - ``floorplan.tcl`` with ``<design>.floorplan.tcl`` and ``<design>.pins.tcl``
     - scan flops swapped in, outline, macros, first pins, taps; at the top a tie cell for
       each load (``repair_tie_fanout``)
   * - pdn
     - ``pdn.tcl`` with ``<design>.pdn.tcl``
     - supply nets, grid, grid check
   * - global_place
     - ``global_place.tcl``
     - a first pass, pins placed again from it, buffer trees of the test controls, then
       timing-driven and routability-driven global placement
   * - place
     - ``place.tcl``
     - port buffers, ``repair_design``, setup repair by Vt swaps and sizing, detailed
       placement, supply and timing reports
   * - scan
     - ``scan.tcl``
     - scan chains stitched by location (at the top, one clock gate's flops after another),
       tie cells on ``scan_out`` removed, chain report and netlist
   * - cts
     - ``cts.tcl`` with ``clock_balance.tcl`` and ``block_clock.tcl``
     - clock trees; leaf nets over the slew target get their driver moved to the loads or a
       clone over half of them (at the top, over the group beyond the widest gap where the
       loads stand more than ``clock_split_gap`` apart); delay chains at the gated branches
       and the SRAM clock pins, the tiles' clock pins tapped from the port and balanced to
       the registers (top), setup repair at SS, detailed placement
   * - hold
     - ``hold.tcl``
     - hold repair at SS and FF within a buffer budget
   * - groute
     - ``groute.tcl``
     - pin access, global route, repair on its parasitics, incremental route, antenna diodes
   * - droute
     - ``droute.tcl``
     - detailed route, antenna repair rounds, violation count
   * - extract
     - ``extract.tcl``
     - SPEF of the routed database, in a session that writes no database
   * - eco
     - ``eco.tcl`` with ``clock_slew.tcl``, ``port_clock.tcl`` and, at the top,
       ``eco_clock.tcl``
     - on that SPEF: at the top first the clock (larger drivers for clock nets over the slew
       target, each tile's tap and delay chain spread along its wire from the port's buffer,
       the gated branches balanced again with ``clock_balance.tcl``, the tiles and the SRAM
       clock pins brought back to the registers' mean and to their lead); then setup by Vt
       swaps and sizing, at the tile larger drivers for clock nets near the slew target, late
       port registers moved to an earlier net of their own gate, useful skew at capture flops
       (tile), slew with the test controls freed, hold; the changed cells legalized with the
       rest held, then a full detailed route on the kept guides
   * - fix (top)
     - ``fix.tcl`` with ``clock_slew.tcl`` and ``fix_route.tcl``
     - on the SPEF of the eco route (its own extraction session), with the SDC read after the
       SPEF: clock loads near the slew limit, outside the tiles' clock chains, get a larger
       driver and a repeater half way to a driver more than ``fix_repeater_distance`` away;
       setup by Vt swaps and sizing; slew by ``repair_design``, then a repeater for each
       signal load that it leaves near the limit on the extracted wires; hold, to
       ``fix_block_hold_extra`` more at the tiles' inputs (a hold uncertainty on the tiles'
       clock pins during the repair, since the tiles' Liberty models leave the derates out of
       their hold constraints), and a delay buffer at each hold endpoint still under the
       margin; the new, resized and moved cells
       legalized with the rest held, and the nets on changed pins routed again (a Vt swap
       keeps its wires), or with ``fix_route_whole`` (the top's setting) every signal net
       routed again on the kept guides. Pin access and the route run in sessions of their own on
       ``fix_placed.odb`` (``fix_route.tcl``), since the router keeps its first copy of the
       design's wires for the rest of a session: pin access runs until no signal pin is
       without an access point, each round ripping up the wires of the cells that have one
       (and then of their neighbours'), and a route that still stops on such a pin (DRT-1231)
       rips up around it and goes back to pin access. ``FIX_REPAIR_ONLY=1`` stops after the
       repair, to judge it before the route
   * - final
     - ``final.tcl``, then ``trim.tcl``
     - from ``fix`` at the top and ``eco`` at the tile: fill and decaps, the routed database,
       DEF and netlist, then extraction, SPEF, the SDC (read after the SPEF, whose set_load
       needs the SPEF read once more) and reports; then, in a session of its own on that database and SPEF, the cells of each
       setup path under the margin swapped to SLVT one at a time where the endpoint gains
       and hold at FF keeps its margin (a swap keeps footprint and pins, so the routes and
       the SPEF stand); the driver of each pin over the slew limit swapped to SLVT where its
       slew falls; the cells of each hold path at FF under its target swapped to the next
       slower flavour where the endpoint gains and setup through the cell keeps its margin;
       and the database, DEF, netlist and reports written again
   * - gds
     - ``stream.sh``
     - the DEF merged with the kit's cell layouts (and the tile's GDS at the top, placed by
       its abstract LEF) by KLayout
   * - views
     - ``views.tcl``
     - the tile's abstract LEF and one Liberty model a corner (SS, TT, FF), each in its own
       session
   * - automotive (ECO revision)
     - ``automotive.tcl`` with ``repair_procs.tcl`` and ``fix_route.tcl``
     - in ``build/<level>_eco``, from the base revision's final database and SPEF, under the
       mode's SDC followed by ``flow/sdc/<level>.eco.sdc`` (10 ps hold uncertainty, 120 ps
       data-net slew): fill removed, the cell families of registers and clock gates (of
       every cell but a buffer or inverter with an input on a clock net) barred from the
       repairs, slew by ``repair_design`` with the test controls freed, hold, setup by Vt
       swaps alone; the stage fails if a new or resized cell has a pin on a clock net, or the
       cells added or resized exceed ``automotive_budget`` of the start's standard cells; the
       new and resized cells legalized with the rest held, the changed nets' wires (or, with
       ``automotive_route_whole``, every signal wire but the clock nets') taken away, and pin access and the
       route in sessions of their own as in the fix stage; then the final stage, the trim
       (with ``KEEP_CLOCK_TREE=1``: no cell that drives a clock net changes its flavour) and
       the stream as in the base. ``AUTOMOTIVE_NO_ROUTE=1`` stops ahead of the route (in both
       ECO scripts)
   * - automotive slew (ECO revision)
     - ``automotive_slew.tcl`` with ``extract.tcl``, ``repair_procs.tcl`` and ``fix_route.tcl``
     - in ``build/<level>_eco/slew``, between the ECO's route and its final stage: the
       route's result extracted in a session of its own; each pin over the 120 ps limit less
       ``automotive_route_slew_margin`` on that extraction gets a stronger cell of its
       driver's family and flavour, chosen on the net's extracted wire, kept only if no other
       pin goes over the limit and hold at FF stays at ``automotive_route_hold_margin``; a
       port, a clock net, a register or clock gate, or a driver with no stronger size that
       helps is left and listed in the log; the stage fails if the cells added or resized in
       both repairs exceed the budget; the resized cells legalized with the rest held, their
       nets' wires taken away, and the route in sessions as above, which writes ``slew.odb``
       for the final stage. The tile's ECO runs it; the top's does not (the Makefile's
       reason), and its ``slew.odb`` is the route's ``fix.odb``

Settings are kept by stage in ``flow/settings/<design>/<stage>.tcl``, and each stage's stamp
covers its own file only, so a change to the routing settings does not place the design
again. The kit's files are used in
place from ``$FLOW_HOME/platforms/asap7``.

Synthesis keeps register names: each flop takes the name of the net it drives
(``rename -wire``) before it is mapped, so equivalence and scan can find it again. Register
arrays are mapped to flops right after the RTL is read, ahead of the generic passes, because
Yosys's memory optimization drops constant bits from inside an array word and renumbers the
bits above them (record "Register names in the lanes' nibble products").
``DFFHQx4`` is not used, since it has no scan twin. At the floorplan every ``DFFHQNx1`` to
``x3`` is replaced by the ``SDFHx1`` to ``x3`` of the same Vt, with the same name and nets.
Its ``SE`` pin goes to ``scan_en`` and its ``SI`` pin to its own ``QN`` until the chains are
stitched, so placed timing carries the scan flops' area and delay. The clock gates come from
the RTL (``ofe_clock_gate``).

Run time and memory
~~~~~~~~~~~~~~~~~~~

Wall-clock time and peak memory of the stages at eight threads, as the runs named here
measured them on the 15-core, 47 GB machine (the stage logs' times and the router's own
memory figures). The route stages of the two levels do not fit in memory together, so they
run one at a time; the stages before them run side by side.

.. list-table::
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis to global route
     - 38 min (tile rebuilt for run 45)
     - 1 h 22 min (run 45)
   * - detailed route
     - 31 min, 23.8 GB
     - 1 h 02 min, 34.2 GB alone on the machine (run 45; run 43: 2 h 22 min, 34.6 GB)
   * - eco (repair, full route)
     - 41 min, 27 GB
     - 1 h 12 min, 39.3 GB alone on the machine (run 45; run 43's first try, beside other
       runs, was ended by its time-out in its fourth pass after about 2 h 50 min of routing)
   * - fix (repair, whole route)
     - -
     - 1 h 25 min alone on the machine, its whole route 1 h 14 min, the route session 33.3 GB
       beside the stage's own 8 GB (run 45; run 42: 2 h 01 min)
   * - final, trim, stream, views
     - 8 min
     - 11 min (run 45, beside the tile's ECO)
   * - automotive ECO (repair, route of the changed nets, final, trim, stream)
     - 27 min, 22.9 GB (run 47), and the second slew repair with its route 20 min, 21.5 GB
       (run 49)
     - 1 h 50 min alone on the machine, its route 1 h 28 min, the route session 33.5 GB
       (run 48)
   * - sign-off command
     - 36 min at six jobs
     - 1 h 12 min at seven jobs, drc 71 min of it; the command's own process 14 to 17 GB,
       so two top runs do not fit side by side (run 45; run 42: about 1 h 50 min at eight
       jobs)

So the tile builds from synthesis in about two hours, and the top, with each route stage
alone on the machine, in about five hours up to its final stage (run 45: 1 h 22 min, 1 h 02
min, 1 h 12 min and 1 h 25 min).

Stage times vary from machine to machine. Run 49's rebuild from synthesis (commit
``46d3699``, on a second 15-core, 47 GB machine) took 4 h 33 min to the tile ECO's GDS:
synthesis to global route 56 min and the detailed route 53 min, beside the top's stages up
to its global route; the eco stage 67 min alone; the ECO's first stage 42 min and its second
slew repair 41 min, 1.6 to 2 times the table's figures for the stages that route. On the
same machine the top's base (run 51) took 2 h 08 min for its detailed route stage
(35.0 GB), 2 h 18 min for its eco stage (38.7 GB), 2 h 24 min for its fix stage (its whole
route 2 h 06 min, 33.9 GB) and 12 min for its final stage, with no other route stage beside them:
1.7 to 2 times run 45's.

Checks that stop the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

A stage exits with an error, and make stops, on any of these faults:

.. list-table::
   :header-rows: 1

   * - fault
     - where
     - how it was shown
   * - a constraint that names nothing
     - every stage that reads the SDC: OpenSTA only warns, so its log is searched for
       "not found"
     - a copy of the functional SDC with ``set_false_path -hold -from [get_ports
       ld_start]`` stopped the floorplan: "names 1 objects that do not exist"
   * - an unconstrained endpoint or an unclocked register
     - ``check_setup`` after the SDC, in every stage
     - a copy without the output delays stopped the floorplan on 130 unconstrained
       endpoints
   * - an illegal macro placement
     - the floorplan: every macro fixed, inside the core, on the manufacturing grid, apart
       from the others, R0 or MY, and with its pins on the routing tracks
     - banks moved 20 nm up stopped it ("off the M4 tracks"), and a channel of -5 um
       ("overlaps")
   * - an unconnected supply pin
     - after the grid and after placement: every supply pin on a supply net, and
       ``check_power_grid`` on VDD and VSS
     - one tap cell's VDD disconnected after ``pdngen`` stopped the grid stage
       ("1 supply pins are not connected")
   * - a placed block without its LEF
     - the GDS stream: KLayout would read the block as an empty outline and put each
       mirrored copy one block width west of its place
     - streaming run 24's top with the tile's GDS but not its LEF stopped ("Macro not found
       in LEF file: ofe_tile")

The first run of the placement stage also met the last check in earnest: the buffers that
``repair_design`` adds had no supply until ``global_connect`` was run again.

``flow/scripts/check_floorplan.tcl`` then holds the placed database and the settings to the
floorplan and scan targets: utilization within one point of the target, legal macros in
their planned orientation and against the planned core edges, no row or cell inside a
macro's halo, every port on its planned edge and layer, no wire above the level's layers,
and every flop a scan flop with one ``scan_in`` port per planned chain. From the scan
stage on it also holds the stitched chains (see Scan chains below). At the top it also
holds the die's aspect ratio to 1.55 to 1.65, the tile channels to 10 um and the link cells
to their strips. It failed as it should on the first placed tile, whose utilization was
61.9%, and it found supply pins on M1, M2 and M6 there too: pdngen makes a pin of every rail
or strap that touches the die's edge, so the core now stands two rows in from the die on
every side.

Floorplan of the tile
---------------------

The tile is one macro column high. Each column holds a coefficient bank
(``fakeram_256x128``, 16.72 x 84 um) on top of a state bank (``fakeram_256x64``,
16.72 x 42 um), and four columns stand side by side. Seen from the west:

.. code-block:: text

   +----+-------------+----+----+-------------+----+-----------+
   |c0 >|             |< c1|c2 >|             |< c3|           |
   |    |  red lane   |    |    | black lane  |    | load and  |> east edge:
   |s0 >|             |< s1|s2 >|             |< s3|  unload   |> every pin
   +----+-------------+----+----+-------------+----+-----------+

``c`` and ``s`` are the coefficient and state banks of the same index, and the arrow shows
the side of the macro's pins. The red lane's banks (index 0 and 1) form the west pair and
the black lane's (2 and 3) the pair nearer the port edge. The pins of a macro are all on one
edge, on M4, so the first column of a pair is mirrored (MY) and the second is at R0, and
each pair's pins face the channel in which its lane is placed. The two pairs stand back to
back. The west column is against the core's west edge, and every column against its north
and south edges.

The core is 470 rows (126.9 um) high, enough for a column's 126 um and a gap of 0.576 um
(twelve M4 pitches) between its two banks. The coefficient bank's lowest pins are routed
along its lower edge, and with the banks abutting, those wires broke the spacing to the state
bank below (four markers in runs 15 and 21). The banks sit on the M4 pitch, so their pins are
on the routing tracks, which leaves them 36 nm above the core's lower edge. The die is two
rows taller than the core at top and bottom, so that the outermost rails get their vias.

The width follows from the cells. Utilization is the standard-cell area, taps and buffers
included, over the core area less the macros, and the target is 56% on the placed tile. At
the floorplan the flow takes the cell area after the scan swap, multiplies it by the growth
that placement is expected to add (timing-driven buffering and resizing in global placement,
which ``placed_growth`` in the settings holds), and divides by 0.56. The growth was 1.127,
1.101 and 1.085 on three successive versions of the RTL, more where timing was missed by
more, and 1.028 with the Kogge-Stone synthesis, which meets timing before placement (run 15).
Run 22 sized the tile with 1.028 and placed at 56.7%, and the top of this pass is built on
that tile, so its width is now fixed in the settings (``fixed_core_width``) and its pins in a
plan written from that run (``ofe_tile.pin_plan.tcl``):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, four of each bank
     - 8,426.9 um2
   * - cells at the floorplan, scan flops in (run 22)
     - 9,925.0 um2
   * - expected placed cells (x 1.028)
     - 10,202.9 um2
   * - free area at 56%
     - 18,219.5 um2
   * - core, 126.9 um high
     - 210.006 x 126.9 um
   * - die, 0.54 um out from the core on every side
     - 211.086 x 127.98 um
   * - placed cells and utilization (run 22)
     - 10,323.8 um2, 56.7%

The free width, less the four columns, is split
35%, 35% and 30% between the red channel, the black channel and the port side, which gives
50.13, 50.13 and 42.84 um. Each channel takes two columns of pins, their escape routing and
the hold buffers of the bank inputs. The architecture's first estimate of 168 x 131 um
assumed 3,900 um2 of cells and counted the macros into the utilization. With the present
RTL, 66,000 to 88,000 cells at synthesis as it changed, the tile is about 25% wider.

Macros get a halo of 1.08 um across and 0.54 um along their edges. Rows are cut under the
macros and their halos by ``tapcell``, which is given this halo because its own default is
2 um, and a hard placement blockage over each macro and its halo keeps
global placement out as well, which the cut rows alone did not (125 cells stood in halos
after the first global placement with them). Taps stand at the row ends and every 25 um. The 317 signal pins
are on the east edge on M4. They were placed by ``place_pins`` once the cells had a first
placement, and are now frozen from run 22.

The grid has followpin rails on M1 and M2, straps on M5 (0.12 um, 3.6 um pitch, with a
pair of its own at each row end beside a bank and pairs every 2.7 um over the banks), M6
(0.288 um, 5.4 um pitch) and M7 (0.544 um, 5.4 um pitch), and the supply pins on M7, where
the top joins them. The record "Tile supply grid and static IR drop" derives the pitches. The M5 straps cross the banks' M4 supply rails, which a macro grid
connects. Signals route on M2 to M6, clocks on M4 to M6.

Floorplan of the top
--------------------

The four tiles stand in two columns around a vertical spine, against the north edge. The
left tiles are at R0 with their pins facing east, the right ones mirrored so that theirs
face west, and the tiles of a column are 9.64 um apart (9.6 um rounded to the M4 pitch).
The spine is 100 um wide, and the die is 1.6 times as wide as it is high, so what lies below
the lower tiles is a strip along the south edge:

.. code-block:: text

   +----------+-+----+--------+----+-+----------+
   | u_tile0 >|l|ref0|        |ref1|l|< u_tile1 |
   |          |i|tgt0| warp,  |fin |i|          |
   +----------+n|tgt1| sched, |fout|n+----------+   channels 9.64 um
   | u_tile2 >|k|    | regs   |    |k|< u_tile3 |
   |          | |    |        |    | |          |
   +----------+-+----+--------+----+-+----------+
   |           AXI master and south strip       |
   +--------------------------------------------+
                   AXI4, clk, rst_n

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core width, two tiles and the spine
     - 2 x 211.086 + 100 = 522.18 um
   * - die, 0.54 um out from the core
     - 523.26 x 327.24 um, 1.599:1
   * - tile array height, two tiles and a channel
     - 2 x 127.98 + 9.64 = 265.6 um
   * - south strip below the lower tiles
     - 60.56 um

In the spine, a strip of 10 um along each edge holds the link registers of the two tiles on
that side (``u_link0`` to ``u_link3``). Synthesis names registers after their nets, so the
flow finds a tile's link cells by connectivity, every cell on a net of the tile's pins, and
holds them by a placement region to the strip beside the tile, over the tile's height, so
the channel mouths stay clear. The regions are set after global placement and bind the
legalizer only, because global placement diverged with them (GPL-0305, the groups'
overflow stuck at 1.27). Without them it already puts these cells beside the tiles' pins. Next to each strip a column of SRAMs hangs from the north edge.
The SRAMs of a column are 0.576 um (twelve M4 pitches) apart, as the tile's banks are, since
each one's lowest M4 pin is 48 nm above its lower edge and the SRAM below it has M4
obstruction up to its top edge (four spacing markers in run 24).
The west one holds ``u_ref0``, ``u_tgt0`` and ``u_tgt1``, mirrored so that their pins face
east. The east one holds ``u_ref1``, ``u_flow_in`` and ``u_flow_out`` at R0, pins facing
west. The warp unit, scheduler and registers are placed between the columns, and the AXI
master below them, above its pins.

Clock, reset, AXI4 pins are on the south edge under the spine. ``clk`` stands alone at the
middle of that edge, with no other pin within 1 um of it: on the next track, run 30's clock
wire into it broke M5 spacing with ``m_axi_bid[0]``'s pin. The scan pins and ``test_mode``
(45) are on the west edge at the mouth of the left tiles' channel, on M4 and M6 at one track
apart, and reach the spine through that channel. The AHB-Lite, interrupt, ``hclk`` and
``hresetn`` pins (116) are on the west edge beside the south strip. They stood at the channel
mouth with the scan pins up to run 35, but in run 36's first placement the register file
went to the south strip, and three of its nets then had to round the lower tile by the spine:
global route overflowed on them after 30 iterations, and on the ``hclk`` path to
``ahb_hreadyout`` two stages that drive such detours took 324 and 458 ps (-623.5 ps before
repair). Beside
the south strip the AHB pins reach a register file in the strip or in the spine without
crossing a tile. There are no pins on the north or east edges. Blocks and SRAMs sit on the
M4 pitch so that their pins are on the top's tracks.

The channels keep their rows. Between the tiles' halos a channel holds 30 rows (8.1 um), and
every row segment at the top is open to cells and has its end caps and taps. The nets of the
scan pins run about 220 um through the left channel to the spine. At 0.032 kohm and 0.17 fF
a micron such a wire alone has a slew above the 160 ps limit, so it needs repeaters
along the channel and a port buffer at its mouth, and both can stand in the channel's rows. A
placement blockage must never cover a row, because the legalizer counts the taps and end caps
under it as outside the rows (DPL-0033). Where cells must stay out, the rows are cut instead.

``scan_en`` reaches all 22,051 scan flops of the top. Repair builds the Steiner tree of a net
again whenever one of its cells changes, so with ``scan_en`` in one piece every resized flop
cost a tree of 22,000 pins, and neither ``repair_design`` nor a timing-driven pass ended.
The flow therefore builds a buffer tree for ``scan_en`` (``buffer_tree_nets`` in the settings)
from the first placement, before the timing-driven pass: the loads are halved across the wider
side of their box until a group has 24, each group gets a ``BUFx4f`` at its centre, and the
buffers of a level are the loads of the next. Each tile's ``scan_en`` pin gets a buffer of its
own, on a net that repair leaves alone, because the tile's views give that pin 10.5 pF (the
tile's own scan flops, unbuffered), more than any buffer may drive. Those four nets stay over
the slew limit until the tile buffers ``scan_en`` itself. The clock nets are left to the clock
tree stage.

Global placement at the top takes one timing-driven pass instead of two, at 30% overflow,
because each pass repairs and rebuffers the whole top (the pass of run 10 took about 20 of
the stage's 35 minutes). Before the detailed placer, every input and output port gets a
``BUFx2`` (``buffer_ports``), so that ``repair_design`` can treat the ports' nets like any
other, and the kit's x1p and xp sizes are barred from repair as in synthesis. The functional
SDC ties ``scan_en`` and ``test_mode`` to 0, and repair leaves constant nets alone, so their
case analysis is lifted for ``repair_design`` only (``placement_repair_test_controls``). Slew
and load limits hold in shift as well. The link regions are off at the top, because the detailed placer
stopped with a segmentation fault in ``placeGroups`` with them.

The top routes signals on M2 to M7. Its grid has rails on M1 and M2 and straps on M5 and M6
as in the tile, M7 straps every 10.8 um outside the tiles, and a mesh of 2.0 um straps (the
layers' largest width) every 12.5 um on M8 and every 25 um on M9, with the supply pins on M9.
Run 30's grid had 1.6 um straps and M7 every 21.6 um, and its VDD dropped 2.83% along the
north edge, up to 50 um from the last row of VDD bumps. The tiles' M7 pins meet the M8 mesh. M6 and
M8 run in the same direction, so the M7 straps are what joins the spine's grid to the mesh.

Scan chains
-----------

Every flop is an ``SDFH`` from the floorplan on, with ``SE`` on ``scan_en`` and ``SI`` on its
own ``QN``. The scan stage (``flow/scripts/scan.tcl``) runs on the placed database, before
the clock trees, and stitches the chains by location. It takes the first flop's ``SI`` from
the chain's ``scan_in`` port and every further ``SI`` from the ``QN`` net of the flop before
it, and it moves the ``scan_out`` port onto the last flop's ``QN`` net. ``SDFH`` has only
``QN``, so each flop inverts, and a chain of odd length shifts out the inverted pattern.

At the top a chain's flops are taken one clock gate at a time, each gate's group in
serpentine and the groups in the order of their mean row (``scan_gate_groups``). The clock
tree builds each gated branch apart, and in run 24 the location order put flops of branches
up to 240 ps apart side by side, so hold repair spent 7,449 buffers on the chains. Run 26,
with the groups, needed 4,909, for 28% more chain wire on the four core chains.

The tile has four chains on ``clk``. The top has 21 ports. Chains 0 to 15 are the tiles' own,
which the RTL joins to the top's ports, and the top adds four core chains on ``clk`` and one
fabric chain on ``hclk``. No chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chain
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` of the tile
     - ``clk``
     - chains 0 to 3 of the tile, from the west
   * - ``scan_in[4k+i]``, ``scan_out[4k+i]`` of the top
     - ``clk``
     - chain ``i`` of ``u_tile<k>``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk``
     - the top's core chains, from the west
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``hclk``
     - the fabric chain, every ``hclk`` register

Order
~~~~~

The flops of one clock are sorted by x and split into as many bands as the clock has chains,
with equal counts, the first chain taking the west band. Each band is swept in rows of
height h, every other row running back, from the end of the band nearer the chain's
``scan_in`` pin. For n flops spread over a band of area A, the sweeps add up to about A/h
and the steps inside the rows to about n h / 3, since two neighbours in a row lie h/3 apart
in y on average. The sum is least at h = sqrt(3 A / n), which the stage rounds to whole
placement rows. This gives 2.16 to 3.51 um (8 to 13 rows) in the tile and 2.70 to 8.64 um
at the top. The tile's ``scan_in`` pins are at the south end of its east edge and its
``scan_out`` pins at the north end, so its chains run from south to north.

The first stage of every synchronizer, the first flop of an ``ofe_sync`` or
``ofe_reset_sync`` instance, stays out of the chains, because sign-off's crossing check fails
a chain that ends on one. The top has eight (``scan_excluded`` in its settings), the tile
none. Such a flop keeps its ``SI`` on its own ``QN`` and toggles while ``scan_en`` is high.
Its second stage is on a chain and observes it after a capture cycle.

Synthesis ties ``scan_out`` low through one buffer a port from a shared tie cell. The stage
removes these buffers and the tie cell once its last load is gone, and also any buffer left
without load: timing-driven placement had buffered some ``QN`` nets whose only load was the
flop's own ``SI``. It adds no cell, so the placement is not legalized again. The ``SI`` nets
are short flop-to-flop paths, and hold in shift is left to the stages after the clock tree.

The stage writes ``scan.chains.rpt`` (length, clock and wire estimate of each chain),
``scan.order`` (the flops of each chain from ``scan_in`` on) and the netlist ``scan.v``
next to its checkpoint. The wire estimate is the Manhattan distance from pin to pin along
the chain, ports included, on the placed database.

.. list-table::
   :header-rows: 1

   * - level, chains
     - clock
     - flops per chain
     - wire estimate (um)
   * - tile, 0 to 3
     - ``clk``
     - 2,146, 2,146, 2,146, 2,147
     - 4,581, 6,079, 4,053, 5,650
   * - top, 0 to 15
     - ``clk``
     - the tile's
     - in the tile
   * - top, 16 to 19
     - ``clk``
     - 5,392 each
     - 16,142, 12,702, 12,404, 15,769
   * - top, 20
     - ``hclk``
     - 475
     - 1,912

The figures come from the run record "Scan chains" (the tile of run 7 and the top of run 9).
The longest chain, 5,392 flops, takes 53.9 us to load at the 10 ns shift period.

``check_floorplan.tcl`` holds the chains on a checkpoint of the scan stage or later. It
follows each ``scan_in`` port through ``SI`` and ``QN`` to its own ``scan_out`` port, or
straight through a block's chain of the same index, and requires one clock a chain and every
scan flop but the excluded ones on exactly one chain. On a checkpoint up to placement it only
requires that the chains the stage will stitch are not there yet.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan/run.sh ofe_tile`` (or ``ofe_top``) simulates the stage's netlist in Icarus
Verilog, with the SRAM models in ``tb/models`` and, at the top, the tile's own netlist for
``u_tile0`` to ``u_tile3``. ``tests/scan/shift_cone.py`` first cuts the netlist down to the
cells that shifting depends on (flops, clock gates and the cells that drive the clock,
``scan_en``, ``SI`` and ``scan_out`` nets, and every net on a tile instance's pins), 11% of
the tile's cells and 14% of the top's. The nets it leaves undriven simulate as X, so a chain
that needed a removed cell would fail. A tile's bus pins take a concatenation of nets, and
the script stops if it cannot read every pin of a block instance, because the buffers that
drive an unread ``scan_in`` bit would be cut and the tile's chains would shift X.

The cell models are written by ``tests/scan/liberty_models.py`` from the kit's TT Liberty
files: an assign for each function, a register with a nonblocking assignment for each
``ff`` group and a latch on the low clock phase for the clock gate. With ``MODELS=kit`` the
script uses the kit's own Verilog in place instead, whose user-defined primitives make the
run about four times slower. The kit has Verilog for its RVT cells only, so the script then
writes LVT and SLVT copies with the module names changed into the build folder.

The testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` high, drives
``hclk`` from ``clk`` and shifts a pseudo-random pattern into every chain for the longest
chain's length plus 96 cycles. From cycle L on, a chain of L flops must show the bit that
went in L cycles earlier, inverted when L is odd, and after each of the last 32 edges every
flop must hold the bit that its place in ``scan.order`` implies. A single snapshot would miss
two neighbours swapped one time in two. Each chain gets a PASS or FAIL line, the last line
reads ``scan: N passed, M failed``, and the script exits non-zero on a failure, a missing
tool or file, or a run that ends early. Before the bench is built, ``tests/scan/trace_chains.py``
follows the chains in the netlist and the script fails unless they match ``scan.order``,
since an order left by a later stage run would fail every flop. ``CHAINS=netlist`` takes the
traced order and lengths instead. ``NETLIST``, ``CHAIN_REPORT`` and ``CHAIN_ORDER``
point it at other files, for example the routed netlist. A run took 35 seconds on the tile
and 7 minutes on the top, on one core (run record "Scan chains").

Clocking plan
-------------

The trees are built in a later stage. ``clk`` enters on the south edge and drives the
spine's registers, the six SRAMs and the four tiles' ``clk`` pins. Each tile has a tree of
its own from its east edge, and the top balances its tree against the insertion delay that
the tile's views report. ``hclk`` enters on the west edge and only reaches the registers
unit. Each unit that can idle has a clock gate (``ofe_clock_gate``, an ``ICGx1``) whose test
enable is ``scan_en``.

The SRAM clock pins are brought to about 40 ps ahead of the registers' mean arrival, so that
the launching flops' clock-to-output covers the SRAMs' 50 ps of hold. The tree builder
balances each clock gate's input against the ungated registers but not the tree below the
gate, so each gated branch then gets a chain of delay buffers at its gate's clock input
(``clock_balance.tcl``) until its registers' mean arrival meets that of the ungated
registers. Clock nets use M4 to M6 in the tile and M4 to M7 at the top, with the clock wire
estimate set to M5, and their transition is held to 90 ps.

Views of the tile
-----------------

The top reads the tile through ``build/ofe_tile/ofe_tile.lef``, written by
``write_abstract_lef -bloat_occupied_layers`` so that M1 to M7 are blocked over the tile
except at its pins, and one Liberty model a corner (``ofe_tile_SS.lib``, ``_TT``, ``_FF``),
each written in a session with only that corner loaded. They come from the routed tile and
its extracted parasitics. ``VIEWS_STAGE`` gives early ones for top-level work, from the
placed tile or, with the wires taken from their routes, from the tile's global route. Early
views put the tile's clock later than the routed tile has it (run 29's global-route views by
46 ps at SS and 30 ps at FF), and a top balanced to them misses hold at the tiles' inputs. A view written before the tile's own tree declares the unbuffered clock
net's delay as insertion, and the top's tree builder answered such a view with 6,609 delay
buffers (run 17).

Constraints
-----------

Each level has one SDC a mode in ``flow/sdc``: ``ofe_tile.func.sdc``, ``ofe_tile.shift.sdc``,
``ofe_top.func.sdc`` and ``ofe_top.shift.sdc``. They are in ps and fF, the units of the
ASAP7 Liberty files, and are arranged by clock and then by interface. Because sign-off reads
the layout flat, they name only ports and library cells, never a pin inside a module. The
flow reads the functional SDC, and sign-off reads both.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup and hold uncertainty
   * - ``clk``
     - ``func``
     - 962
     - 29, 5
   * - ``hclk`` (top only)
     - ``func``
     - 2,500
     - 75, 5
   * - both
     - ``shift``
     - 10,000
     - as in ``func``

Every input is driven by ``BUFx2_ASAP7_75t_R``. Outputs carry 4 fF on ``m_axi_*`` and 10 fF
elsewhere. The maximum transition is 160 ps on data and 90 ps on clock paths. Cells and
nets get 5% early and late derates. The fakeram views are typical only, so their lib cells
get 10%.

Port budgets count from the mean clock arrival at the registers: each SDC sources the
sign-off helper and takes ``at_mean_arrival`` of its clock after clocks, case analysis and
loads. Before the tree this is plain ``-clock``, and after it a reference pin, so the SDC
must be read again once the tree is built, with ``::clock_tree_built`` set. Minimum delays
are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``m_axi_*``, ``rst_n``
     - ``clk``
     - 385
     - 404
   * - ``ahb_*``, ``hresetn``, ``irq``
     - ``hclk``
     - 1,250
     - 1,100
   * - tile ports
     - ``clk``
     - 529
     - 529
   * - ``scan_in``, ``scan_out`` in ``shift``
     - own chain's clock
     - 3,000
     - 3,000

The tile's budget leaves 55% of the period outside the tile on either side, which is 529 ps
of 962. The tile's scan ports use it in ``func`` too. In ``shift`` the tile's other ports keep
55% of the shift period (5,500 ps). At the top, ``rst_n`` has the AXI budget because the SoC
releases it on a ``clk`` edge as the reset of the AXI4 port. Scan chains 0 to 19 are timed on
``clk`` and chain 20 on ``hclk``. In ``func`` the scan ports are idle, since ``scan_en`` is
held low, so they get a token 100 ps of outside budget (sign-off's sdc check wants a positive
one), and the top's own cells and wires have the rest of the period.
In ``shift`` every other top port takes the tester's 3,000 ps on its own clock. The ``hclk``
synchronizer of the core reset takes the reset pipeline's second stage, not the ``rst_n``
pin, so that its crossing starts at a register and the ``-ignore_clock_latency`` bound
applies to it. From the pin, the mean clock arrival of the reference register counted into
that bound (run 19).

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func``
     - functional operation holds both low
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - shift holds both high, which opens every clock gate and bypasses the reset pipelines
   * - ``set_max_delay 962 -ignore_clock_latency`` and ``set_false_path -hold`` from ``clk``
       to ``hclk`` and back
     - both
     - every crossing goes through a two-stage synchronizer or carries data that a
       four-phase handshake holds stable until it is captured, and each reset enters the
       other domain through a synchronizer, so only the datapath is bounded, to one core
       period
   * - 10% derate on ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_256x32``
     - both
     - typical-only views
   * - ``set_false_path -setup`` from ``rst_n`` to ``m_axi_awvalid``, ``m_axi_wvalid`` and
       ``m_axi_arvalid`` (top)
     - ``func``
     - these ports are the core's valids ANDed with ``rst_n``. When ``rst_n`` rises the reset
       pipeline still holds the core, so the core's valids are low and the ports stay low
       through that edge and the next three; when ``rst_n`` falls the ports drop at once, as
       the interface's reset allows. No ``rst_n`` edge launches a change that the
       interconnect samples on the next ``clk`` edge. The hold check stays. Proof: the
       bench's check of the valids across the release of ``rst_n`` (verification plan,
       section "Testbench"), seen to fail on two broken copies of the RTL. Run 30 missed this
       setup by 27.3 ps.

There is no multicycle path, and the one false path inside one clock is the setup check
from ``rst_n`` to the three valids above, with its bench assertion.

The flow's unconstrained-endpoint check waives no endpoint at either level
(``unconstrained_waived`` in each level's settings matches nothing). The top reads the
routed tile's views, which have an arc from ``clk`` to each ``scan_out`` port.

The views of the tile are written with ``::flow_views`` set, which leaves out the driving
cell, because ``write_timing_model`` would count it into every arc.
