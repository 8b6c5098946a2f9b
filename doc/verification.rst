Talkeetna-OFE verification plan
===============================

The top-level testbench ``ofe_tb`` checks ``ofe_top`` at its ports only. It was written
from the interface document, and every pass it runs is compared word for word with the
bit-exact reference model. The model's results are the generated cases under
``tests/cases/top``. A four-state reset check in Icarus Verilog runs beside it. The solver
tile has a second testbench, ``ofe_tile_tb``, which drives one ``ofe_tile`` at its own ports
and is signed off with the tile.

Testbench
---------

The bench has four parts, one module per file.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``ofe_tb``
     - clocks, resets, the block, the runs and the comparison with the model
   * - ``ofe_tb_axi_memory``
     - AXI4 slave memory, reset with ``rst_n``, and the address checker
   * - ``ofe_tb_axi_checker``
     - protocol checks on the master port
   * - ``ofe_tb_ahb_driver``
     - AHB-Lite master with single transfers and response checks

``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 2.5 ns, started 0.7 ns
later so that the edges of the two clocks drift against each other. Inputs are driven
0.1 ns after the edge of their clock.

The memory holds 1 MiB. A read returns its first beat a fixed number of cycles after the
address handshake (the read latency), and bursts are returned in order. Write data is
applied when it meets its address, whichever comes first, and the response follows after
the write latency. ``AWREADY``, ``WREADY`` and ``ARREADY`` are drawn at random each cycle
with a set probability, and gaps can be put between read beats. Each run sets these
values, and ``+latency=N`` and ``+ready_percent=N`` override them for experiments. All of
the memory's queues are emptied while ``rst_n`` is low, as the interconnect does.

The address checker knows the pass configuration. A run fails on:

* a read of a beat that holds no pixel of the reference image, the target image or the
  flow-in field (rows 0 to H-1, the first ``ceil(W/16)`` or ``ceil(W/4)`` beats of a row);
* a write whose strobes enable any byte outside the flow-out field's pixels (rows 0 to
  H-1, bytes 0 to 4W-1 of a row);
* a ``WLAST`` on the wrong beat of a burst;
* a write burst for an earlier block than the last one written, or for a lower row of the
  same block, since blocks are written in pass order and rows in ascending order.

The protocol checker samples the master port on every ``clk`` edge. It requires:

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - handshake
     - VALID stays high and the payload stays stable until READY
   * - bursts
     - ``AxSIZE`` 4, INCR, 1 to 16 beats, within one 4 KB page, 16-byte aligned
   * - attributes
     - IDs 0, ``AxLOCK`` 0, ``AxCACHE`` 4'b0011, ``AxPROT`` 0
   * - write data
     - every W burst has as many beats as its AW, ``WLAST`` on the last
   * - outstanding
     - at most 32 read bursts and 16 write bursts
   * - reset
     - every VALID, ``RREADY`` and ``BREADY`` low while ``rst_n`` is low, and ``RREADY``
       and ``BREADY`` high whenever it is high

The bench also requires AWVALID, WVALID and ARVALID to be low just after ``rst_n`` rises and
at the next three ``clk`` edges, while the reset pipeline still holds the core. With ``rst_n``
high these are the core's own valids ahead of their AND with ``rst_n``, and their being low is
the condition for a false path from ``rst_n`` to the three ports.

This check was seen to fail on two edited copies of the RTL, both with ARVALID broken. With
the ARVALID register in ``ofe_axi.sv`` reset to 1, ``registers`` stops at 19.8 ns on
``AXI valids (aw w ar) 001 as rst_n rose``. With ARVALID forced high in ``ofe_top.sv`` for
one cycle from the first falling ``clk`` edge after the rise, ``registers`` and
``core_reset`` stop on ``001 at clk edge 1 after rst_n rose``.

The AHB-Lite driver samples the slave's outputs at the ``hclk`` edge. An OKAY transfer
must complete with no wait state. An ERROR must show ``HREADYOUT`` 0 and ``HRESP`` 1 in
its first cycle and both 1 in its second. A monitor also checks that ``HREADYOUT`` is 1,
``HRESP`` is OKAY and ``irq`` is 0 from the second ``hclk`` edge of a fabric reset on.

After each pass that has run to its interrupt, the bench checks:

* that no read or write burst is outstanding (the pass ends with its last response);
* ``IRQ_STATUS``, then ``STATUS.BUSY`` falling within eight ``hclk`` cycles and
  ``STATUS.AXI_ERROR``;
* ``CLAMP_COUNT`` against the model, and reads ``STALL_COUNT``;
* that a W1C of ``IRQ_STATUS`` clears it and drops ``irq``;
* every word of the flow-out field, padding included, against the model.

The first mismatch prints a line naming the check, then ``BENCH FAIL``, and ends the
run. A run that ends normally prints ``BENCH PASS`` last. Every run has a watchdog of
2 ms of simulated time, and every wait for the block has its own limit.

Runs
----

Each run is chosen with ``+test=NAME``. The cases named below are in
``tests/cases/top``. Findings are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 10

   * - run
     - stimulus
     - checks
     - finding
   * - ``workload``
     - ``workload`` (128 x 96, 12 blocks), read latency 40, 5% ready back-pressure
     - model result, and the block period: the largest time from the first write beat of
       block n to that of block n+4, printed as ``FIGURE block_cycles N`` and at most
       7,000 cycles. This run also gives the switching activity for power.
     - budget
   * - ``latency300``
     - ``workload`` with a read latency of 300 cycles
     - model result and the block period as above
     - R10
   * - ``flow40``
     - ``flow40`` (96 x 64, uniform 40 px flow), 20% back-pressure, read gaps
     - model result
     - R1
   * - ``ramp``
     - ``ramp`` (64 x 64, flow ramp inside the blocks)
     - model result
     - R1, S1
   * - ``edges``
     - ``edges`` (77 x 45), then ``clamp`` (100 x 70), ``single`` (1 x 1) and
       ``random_flow`` (128 x 64, ``SWEEPS`` 2) without a reset between them, random bytes
       in every padding byte of the pixel beats, 30% back-pressure, read gaps; then
       ``random_flow`` once more with a read latency of 100 cycles, read beats back to
       back and no back-pressure
     - model results, no read beyond the pixel beats, no write outside the pixels. The
       last block row and column are 13, 6 and 1 pixels deep, and in ``clamp`` three
       more blocks of 6 rows follow the first one through the flow-out buffer.
       ``random_flow`` has a flat reference, a random target and a flow drawn at random
       for every pixel, within 3, 5, 7 or 9 pixels depending on the row, so its pixels
       often have two or more missing target words and the row cache runs out of free
       lines. In its second pass the next block's flow-in beats come in unbroken runs
       while a block is warped, and their writes into the flow-in buffer refuse the warp
       unit's reads, so that the warp unit's flow-in FIFO runs empty and the pixel at the
       head of the row cache waits while the cache still chooses lines to replace for the
       pixels behind it.
     - R3, S1
   * - ``gradient``
     - ``grad_low`` (dv/dx = 0.25) and ``grad_high`` (dv/dx = 1.0)
     - model results, ``STALL_COUNT`` 0 for ``grad_low`` and above 0 for ``grad_high``
     - R11
   * - ``omega``
     - ``omega100``, ``omega150``, ``omega190`` (32 x 32 textured, omega 1.0, 1.5, 1.9),
       then ``sweeps0``, the same image with ``SWEEPS`` 0
     - model results. The ``sweeps0`` pass goes to the tile that has just solved
       ``omega190``, so its unload must not pick up an increment of that block.
     - R2
   * - ``registers``
     - all 64 offsets, patterns, aliases, sizes, one pass with ``IRQ_ENABLE`` 0 and a
       second pass
     - ID and reset values, RW masks, base bits 3:0 read 0, RO and unmapped writes
       ignored, address bits other than 7:2 ignored, ERROR for sizes other than a word,
       START while busy gets ERROR, configuration written during a pass changes nothing
       (``FLOW_OUT_BASE`` in the transfer right after START), BUSY rises within eight
       ``hclk`` cycles and falls no earlier than DONE, irq for each enable, W1C
     - interface
   * - ``core_reset``
     - ``rst_n`` alone at a random point while reads and a write burst are outstanding,
       write latency 150; the memory is reset with it. Then the done report: a random
       image 30 pixels wide and 6 to 8 high with ``SWEEPS`` 0 and two flow fields, one
       spread over 28 pixels and one that samples inside the image on its odd rows, SLVERR
       on the first write response of every pass, write latency 10, and ``rst_n`` at its
       minimum length from 0 to 12 ``clk`` cycles after the last write response, at a
       random phase, over 26 passes
     - in the reset: ``STATUS`` shows CORE_RESET and not BUSY, START gets ERROR, no DONE,
       configuration kept. An AHB transfer in the first ``hclk`` cycle after the reset
       is OKAY, CORE_RESET clears within three reads, no AXI traffic follows without a
       START, and a full pass then matches the model. Without a reset each flow field
       gives DONE, ERROR, AXI_ERROR and the bench's own clamp count. After each reset of
       the sweep a raised DONE carries exactly the ``IRQ_STATUS``, ``STATUS``,
       ``STALL_COUNT`` and ``CLAMP_COUNT`` of the pass alone, and without DONE the four
       registers read as before the pass. ``irq`` follows ``IRQ_STATUS``, and the sweep
       must see both outcomes.
     - R8, R9, interface
   * - ``fabric_reset``
     - ``hresetn`` alone for about seven ``hclk`` cycles, after the first write beat of
       ``flow40``, with ``irq`` high from an earlier pass
     - ``irq`` falls, a write during the reset is ignored, a write in the first cycle after
       it is taken, BUSY shows the running pass again, no interrupt follows, the pass
       writes the model's flow, and a normal pass follows
     - R8
   * - ``reset_min``
     - random initial state; both resets at their minimum lengths, alone and together in
       either order, at random moments of random passes; then each of the three kinds
       at every ``hclk`` cycle of a start handshake (0 to 11 cycles after START), the
       two kinds with ``hresetn`` again in 0.25 ns steps over the first 3 ns, where the
       core captures the request, and ``rst_n`` or ``hresetn`` alone at every cycle from
       6 before to 9 after the end of a pass
     - after each reset a short pass matches the model. Across a fabric reset in the
       start handshake the core either runs the first configuration whole, giving the
       model's flow, or not at all, and no read leaves the image.
     - R7, R8, S3
   * - ``axi_error``
     - SLVERR on one read beat, then on one write response, then a clean pass
     - the pass uses the data as returned and matches the model, ``STATUS.AXI_ERROR``
       and ``IRQ_STATUS.ERROR`` are set, ``irq`` rises for ERROR alone, the clean pass
       clears AXI_ERROR
     - interface

Mutants the bench does not kill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutation check leaves the changes below alive. Its top-level run on commit
``ec8c522`` left four (27 of 30 and 19 of 20 caught): the left-count bit, the reset
synchronizer's bypass, the inverted line clock gate and the handover ``FLOW_OUT_BASE``. The
row cache's victim search counting the victim itself and its pairwise missing-word check
stuck at "same word", alive on ``e222fdb``, are killed since by the ``random_flow`` case of
``edges``. The rows for the clock gate's SE pin and the victim pointer come from earlier
runs. A row cache that gives the lines of the second examined pixel the first pixel's index
as their stamp (one less than the second's) frees a line one pixel early. Only a head pixel
that waits for something other than its own words shows it, as a flow-out word that
differs from the model's: the line it still needs is replaced and filled with another word.
The second ``random_flow`` pass of ``edges`` makes the head wait on the flow-in FIFO in that
way. In ``tests/bench/run.sh`` on the commit that adds that pass, with this change it is
the one run that fails, at pixel (7, 16), and every run passes without it. The unit
testbench's four random-flow runs with ``fin_gnt`` held low in bursts fail with it too (28
to 39 pixels with wrong load words each, ``tests/warp/run.sh`` on the same sources), but CI
does not run the unit testbench.
Each change below keeps every result that the interface fixes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - why no run fails
   * - ``ofe_clock_gate.sv``: SE pin of the clock gate stuck at 1
     - The gate is always open, which costs power only.
   * - ``ofe_reset_sync.sv``: the scan bypass taken in functional mode
     - The core leaves reset two ``clk`` cycles early. The interface fixes no cycle for
       the first transfer after ``rst_n`` rises, and START is refused until
       ``CORE_RESET`` clears, when the core is out of reset either way.
   * - ``ofe_warp_cache.sv``: the victim pointer not cleared at a block start
     - Equivalent. Every line is empty after the clear, so the stale pointer only
       rotates the order in which lines are filled.
   * - ``ofe_clock_gate.sv``: the clock inverted at one row-cache line's clock gate
     - The line's word is taken half a cycle early, from SRAM read data that is already
       stable in the zero-delay simulation, so every result is the same. Static timing
       would see the half-cycle path.
   * - ``ofe_axi_rx.sv``: bit 1 of a window word's left pixel count stuck at 0
     - Equivalent. The count only decides which bytes left of the image take the edge
       pixel. No pixel with a data term samples left of the image, because a sample with x
       below 0 is outside the image and needs no target word. ``workload``, ``gradient``,
       ``edges`` and ``core_reset`` write such words, and every run passes with the change.
   * - ``ofe_regs.sv``: the handover ``FLOW_OUT_BASE`` loaded in every cycle but START's
     - The core takes the handover two or three ``clk`` cycles after START is accepted.
       A write in the next AHB transfer, which ``registers`` makes, lands two ``hclk``
       cycles later, so no port can tell the two apart.

The four-state run, in ``tests/xcheck``, flattens ``ofe_top`` to plain Verilog with yosys
and simulates it in Icarus Verilog with the SRAM models and the kit's clock-gate cell.
Both resets are applied together for 20 ``clk`` cycles with every clock gate idle, and no
START is written. From then on it checks at every edge that the AXI4 VALID and READY
outputs, ``HREADYOUT``, ``HRESP`` and ``irq`` are neither X nor Z, and neither are the
address and length of a valid AW or AR, nor the read data of five registers. Assertions
inside the design must not fire. It covers R7 only as far as unknown state reaches those
outputs: a clock-gate wrapper without its reset term is not caught, since no register
behind an idle gate drives a port before a pass starts.

Tile testbench
--------------

``ofe_tile_tb`` (``tests/tile/ofe_tile_tb.sv``) drives one ``ofe_tile`` at the ports given
in *Talkeetna-OFE interface*, section "Solver tile ``ofe_tile``", and compares every beat
with the reference model. Its cases are the generated ones under ``tests/cases/tile``: the
load words of a warp case or random coefficient words, the sweep count and omega, and the
256 beats that the model unloads. In the tile's sign-off it is an extra bench beside the
top-level testbench, which tests the tile in place as ``dut.u_tile0``. It reaches what the
top cannot send: weights on neighbours outside the block, coefficients large enough to
clamp and saturate, a configuration that changes during a load, and load words while the
tile is busy.

``clk`` runs at ``+period_ns``, and the inputs change 0.1 ns after its rising edge. Each run
starts with ``rst_n`` low for 16 cycles. A monitor checks at every edge that:

* ``scan_out`` is 0;
* ``tile_idle`` is low from the second edge after the one that takes ``ld_first`` until the
  last beat of the block;
* ``ul_valid`` is high only for a loaded block, and only after the tile has seen
  ``ul_ready``;
* the block leaves as 256 beats on consecutive cycles, each equal to the model's.

A load starts in the cycle after ``tile_idle`` is seen high, as early as the top may start
it. The grant is raised a set number of cycles after the load and held until the first beat
arrives, or for up to 255 beats more. Every wait has its own limit: the tile must be idle
within 64 cycles when a block is due, the first beat must follow the grant within 20,000
cycles, and a run stops at 300 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - stimulus
     - checks
   * - ``blocks``
     - ``basic`` (10 sweeps, grant at the end of the load), then ``sweeps0``, ``random_2``,
       ``random_3``, ``random_0`` and ``edge`` on the same tile, with 0 to 20% of the load
       cycles empty and grants from 0 to 7,000 cycles after the load
     - model results. ``basic`` must end its unload within 7,000 cycles of ``ld_first``
       (it takes 6,462). ``sweeps0`` follows a solved block, so its unload must not use an
       old increment. The late grants leave finished blocks waiting.
   * - ``ignored``
     - ``random_1``, ``sweeps15_omega255``, ``corner`` and ``sweeps1``. Between loads the
       bus carries random words with ``ld_first`` low on three cycles in four. In load gaps
       ``ld_first`` is random, and ``cfg_sweeps`` and ``cfg_omega`` are random in every
       cycle but that of ``ld_first``.
     - model results, so every such word is ignored and the configuration is taken only
       with ``ld_first``
   * - ``reset``
     - ``rst_n`` for 16 cycles during a load, during the sweeps, while a finished block
       waits for its grant and after 100 beats of an unload, each followed by a whole
       block. Then a block with ``test_mode`` 1, a reset after 100 of its beats, and a
       block in functional operation.
     - ``tile_idle`` high and ``ul_valid`` low from the second edge after ``rst_n`` falls
       (the first in test mode, where ``rst_n`` acts directly) until it rises, and model
       results after every reset

The checks were seen to fail on edited copies of ``ofe_tile.sv``: a tile that unloads
without a grant, one whose ``tile_idle`` rises before the last beat, one that drops a beat,
one that starts a load without ``ld_first``, one that ignores ``test_mode`` in its reset
path, and one with a ``scan_out`` bit high. A case with a short ``expect.hex`` stops the
run as incomplete.

Tile sign-off
~~~~~~~~~~~~~

``signoff run signoff/ofe_tile.toml --only coverage`` reports 100% of the tile's 439 lines
and 93 branches with both testbenches. The top-level testbench alone reaches 97.3% and
91.4%, which is what binds at a release, where an extra bench does not count. Before the
tile testbench and the ``sweeps0`` pass it reached 96.4% and 89.2%, short of the 90% bar.
No run made a tile wait for its grant or run without sweeps, and none saturated an unload
or clamped a lane update.

``signoff run signoff/ofe_tile.toml --only mutants`` catches 27 of 30 mutants over all
modules and 18 of 20 in control logic, against 25 and 14 with the top-level testbench alone
before. The tile testbench catches an east neighbour outside the block that is not forced
to zero (``red_neighbour`` at x = 31), two lane mutants that only large coefficients show,
the configuration loaded with every word, and ``tile_idle`` rising three cycles before the
last beat. The ``sweeps0`` pass of ``omega`` takes an unload that keeps an
old increment with ``SWEEPS`` 0. At a release the top-level testbench alone counts, and it
catches 25 of 30 and 15 of 20, one short of the bar over all modules. The warp unit sends a
zero weight for every neighbour outside the block, so no top-level input reaches the tile's
forcing to zero, and no top-level case has coefficients large enough for the lane mutants.

The survivors below keep every port of the tile as the interface defines it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - why no run fails
   * - ``ofe_sram_256x128.sv``: clock of coefficient bank 0 inverted
     - The bank reads half a cycle early. Bank 0 is read at most every other cycle, and the
       lane takes each word one edge after its read, before the next read can change it.
       Only timing analysis can see the change.
   * - ``ofe_clock_gate.sv``: reset term of the lane clock gate inverted
     - The lane clock runs whenever the tile is out of reset and stops in reset. No register
       behind the gate has a reset, and no sweep uses a window entry from before its own
       start, so only power changes.
   * - ``ofe_tile.sv``: coefficient bank 0 read in every cycle
     - The extra reads repeat the address of the last red read of bank 0, so the bank
       output is unchanged when the lane takes it.
   * - ``ofe_tile.sv``: write enable of state bank 3 stuck at 1
     - Every read of bank 3 then writes zero into the word it reads. The bank holds black
       increment and black flow words, and each is written again before its next read:
       by the same sweep, or by the next block's load and first sweep.
   * - ``ofe_tile.sv``: red own increment register loaded in every cycle
     - For the odd pixel of a word the register reloads the word it already holds, since
       the schedule makes no access to that bank in between.

Running
-------

From any directory::

    tests/bench/run.sh            # build, then every run in tests/bench/runs.txt
    tests/bench/run.sh edges      # build, then one run
    tests/xcheck/run.sh           # four-state run
    make -C tests/tile bench      # build, then the three runs of ofe_tile_tb

``tests/bench/run.sh`` builds with Verilator into ``build/bench/obj`` and runs from the
repository root, two runs at a time, each with the entry of ``runs.txt`` followed by
``+period_ns=0.962``. Logs go to ``build/bench/logs``. A run passes when it exits 0, its
last line other than Verilator's closing report is ``BENCH PASS``, and no ``BENCH FAIL``,
``%Error`` or failed assertion was printed. The script ends with a count of passed and
failed runs and exits non-zero on any failure. ``reset_min`` adds
``+verilator+rand+reset+2`` so that every register starts from a random value. The build
takes about six minutes on two threads, and the twelve runs together take about 23 s.

``make -C tests/tile bench`` builds ``ofe_tile_tb`` into ``build/tile/bench`` and runs
``blocks``, ``ignored`` and ``reset`` from the repository root, with logs beside the
binary. The three runs take well under a second together.

``tests/xcheck/run.sh`` writes the netlist and logs to ``build/bench/xcheck`` and prints
``XCHECK PASS`` or ``XCHECK FAIL``, exiting non-zero on failure. Given a netlist file as
its argument it skips the conversion, which is how a netlist edited by hand (a reset
removed, say) is checked.

Own checks
----------

Sign-off times each level on its own, with the tile as a Liberty model at the top, and it has
no bound on the cell mix. Four scripts in ``checks/`` cover what it leaves out: timing of
the whole die with the tiles as netlists, the SLVT share and hold-buffer area that the design
review bounds, the arrival of each clock at registers, SRAMs and tiles, and the split of the
IR budget between the levels with the top's feed points under the bumps. They repeat no
check that sign-off makes. ``make own-checks`` runs them with ``check_floorplan.tcl`` on
both routed databases, the shift simulation of both routed netlists and the four-state run,
and every part runs even when an earlier one failed. ``make own-checks-eco`` runs those that
judge a routed database on the automotive-grade ECO revision's: the cell mix, the clock
trees and ``check_floorplan.tcl`` on both ECO databases, the shift simulation of both ECO
netlists against the base's chain order, and flat timing of the die from the ECO netlists
and parasitics with the top's SDC followed by its ``eco.sdc`` (10 ps of hold uncertainty on
``clk`` and ``hclk``), in both modes at SS and FF. It leaves out the supply split and the
four-state run, since the ECO keeps the base's power grid and RTL. ``make signoff`` runs
both sets.

.. list-table::
   :header-rows: 1

   * - script
     - tool
     - items
     - limit
   * - ``flat_timing.tcl``
     - ``sta``
     - setup and hold WNS and TNS of the whole die, worst paths into and out of the tiles
     - slack of at least 0
   * - ``cell_mix.tcl``
     - ``openroad``
     - SLVT share of the standard cells, hold-buffer share of their area
     - 32% of cells, under 8% of area, and under 6% for the base design
   * - ``clock_tree.tcl``
     - ``openroad``
     - insertion delay and skew at the registers, SRAM and tile clock arrival, clock slew
     - the SDC's 90 ps on every clock pin (``CLOCK_SLEW_LIMIT``); the other figures are
       reported only
   * - ``supply_split.tcl``
     - ``openroad``
     - the IR limits of both levels, and the top's feed points against its routed straps
     - 3% together, every point on its net's metal, two or more points under each 16 um pad

Each script prints one line per item: ``PASS`` or ``FAIL`` with the figure and the limit, or
``INFO`` for a figure with no limit. The last line is ``<script>: all passed`` or
``<script>: N failed``. The exit status is 0 when all passed, 1 when an item failed and 2
when the check could not run: a missing tool, kit file or input, ``FLOW_HOME`` unset, an
SDC that names a missing object, a warning from ``read_spef``, a driver without parasitics,
a report with no counts or a Tcl error. A check that cannot run prints ``FAIL <script> could not run:`` and the reason.

Inputs
~~~~~~

``openroad`` and ``sta`` pass no arguments to a script, so inputs and limits come from the
environment. Relative paths are taken from the current directory, and the defaults from the
repository root.

.. list-table::
   :header-rows: 1

   * - variable
     - script
     - default
   * - ``SOURCE``
     - flat
     - ``flow`` (``build/<design>/final.v`` and ``final.spef``), or ``signoff``
       (``build/signoff/<design>/layout/final.v`` and ``parasitics/<corner>.spef``)
   * - ``TILE_NETLIST``, ``TILE_SPEF``, ``TOP_NETLIST``, ``TOP_SPEF``
     - flat
     - from ``SOURCE``
   * - ``MODE``
     - flat, clock
     - ``func`` (or ``shift``), which picks ``flow/sdc/<design>.<mode>.sdc``
   * - ``CORNER``
     - flat, clock
     - ``SS`` (or ``FF``)
   * - ``SDC``
     - flat, clock
     - from ``MODE``
   * - ``DESIGN``
     - cell mix, clock
     - ``ofe_tile`` (or ``ofe_top``)
   * - ``ODB``, ``SPEF``
     - cell mix, clock
     - ``build/<design>/final.odb``, ``build/<design>/final.spef``
   * - ``TILE_LIB``
     - clock, top only
     - ``build/ofe_tile/ofe_tile_<corner>.lib``
   * - ``SLACK_LIMIT``, ``PATH_COUNT``
     - flat
     - 0 ps, 5 boundary paths a side
   * - ``SLVT_LIMIT``, ``HOLD_LIMIT``, ``HOLD_BASE_LIMIT``
     - cell mix
     - 32, 8 and 6 (%)

``FLOW_HOME`` must name the flow's home, as for the ``Makefile``. Every run loads one
corner, because with several loaded the views and the clock latencies mix. From the
repository root::

    MODE=func CORNER=SS sta -no_init -exit -threads 2 checks/flat_timing.tcl
    SOURCE=signoff MODE=shift CORNER=FF sta -no_init -exit -threads 2 checks/flat_timing.tcl
    DESIGN=ofe_top openroad -exit -no_init -threads 2 checks/cell_mix.tcl
    DESIGN=ofe_tile CORNER=FF openroad -exit -no_init -threads 2 checks/clock_tree.tcl

Flat timing
~~~~~~~~~~~

The script reads the kit's Liberty at the corner, both netlists, and links ``ofe_top`` with
each ``ofe_tile`` instance as the tile's netlist. It sets ``::clock_tree_built``, reads the
top's SDC for the mode and the top's SPEF, then the tile's SPEF once for each instance with
``read_spef -path u_tileN``. The top's SDC derates only the top's SRAM masters, so the script
adds the tile SDC's 10% on ``fakeram_256x64`` to keep the tile's state banks as pessimistic
as in the tile's own sign-off. A driver without parasitics stops the run unless nothing
reads it (unused inputs such as upper AHB address bits and unstitched scan inputs, and the
clock tree's ``clkload`` cells). The boundary paths are those through any pin of a tile.

It runs in ``sta``, not in ``openroad``. ``openroad`` links a hierarchy only with
``link_design -hier``, which it marks as in development, and on the same netlists and SPEF
files that link left 600 drivers without parasitics and 668 with only part of them, where
``sta`` left only the 48 inputs that nothing reads. A corner takes about 4.5 minutes and
6.2 GB with 452,229 instances.

Cell mix
~~~~~~~~

Fillers and decaps (LEF class ``CORE SPACER``) and taps (``CORE WELLTAP``) are left out of
the counts and the area, and so are the SRAMs and the tiles. At the top only the top's own
cells count, since each tile is checked at its own level. A cell is SLVT when its master ends
in ``_ASAP7_75t_SL``.

A hold buffer is a cell whose instance name is ``hold`` followed by a number, the name that
``repair_timing -hold`` gives every cell it inserts. This was checked on the tile's
clock-tree database against its placed database: all 2,744 cells named so were new after
the CTS stage, and none existed before it (2,143 ``HB4xp67`` and 601 ``BUFx2``). Because a
change of that name in OpenROAD would make the share read zero, the script also fails when a
cell named ``hold<N>`` is anything but a buffer or delay cell, and says so when it finds
none.

Clock trees
~~~~~~~~~~~

Arrivals are the late arrival of the clock's rising edge at each clock pin, with the SDC's
derates, taken from the routed database and its SPEF. Insertion delay is the minimum, mean
and maximum over the registers of each clock, and skew is their spread. SRAMs and tiles are
reported apart. Each SRAM's arrival is compared with the mean of the registers that launch
into its inputs, because the tree hangs the SRAM clock pins about 40 ps early so that those
registers' clock-to-output covers the SRAMs' hold. Each tile's arrival is compared with the
mean of the top's registers.

Neither these documents nor the sign-off limits give a skew or insertion limit, so the
figures are reported only. Clock slew is reported as the worst pin on any clock net. Its
90 ps limit is the SDC's ``set_max_transition -clock_path``, which sign-off's electrical
check already holds at each corner.

Supply split
~~~~~~~~~~~~

The 3% static drop budget is split into 0.5% in a tile and 2.4% at the top (design review,
R6), and sign-off's ``ir`` check measures each level against its own share. The script reads
``ir_drop_pct`` from both locked limits files and requires the sum within 3%. It then reads
the feed points of ``signoff/ofe_top.bumps.toml`` and requires every point to lie on a wire
of its net and layer in the routed top. Points of one net within 16 um of each other form a
pad, which must hold two or more of them, since one point a bump gave 2.7% in the review's
case. Pads must lie on the die and those of VDD and VSS at least 16 um apart. ``IR_BUDGET``,
``PAD_SIZE``, ``TILE_LIMITS``, ``TOP_LIMITS``, ``BUMPS`` and ``ODB`` change its inputs.

How the checks fail
~~~~~~~~~~~~~~~~~~~

``checks/bad_inputs.sh`` runs every own check on a copy of its input with one thing wrong
(a logic cell named as a hold buffer, a SPEF without a clock net, two flops swapped in a
chain, a flop's scan enable tied low, an SRAM turned round, a tile moved out of its channel, a
feed point off its strap, a tile share of 0.7% and an interrupt register that never loads).
Each check must fail, and the script ends with ``N passed, N failed``, where a pass is a
check that failed as it should. Its copies go to ``build/own_bad``. The run record "Own checks
on the routed levels" lists the results on the tile of run 23 and the top of run 24.
