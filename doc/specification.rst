Talkeetna-OFE specification
===========================

Talkeetna-OFE refines a dense optical-flow field for an automotive vision SoC. Software
starts one pass (one pyramid level, one warp) at a time. For every 32x32 block of the
image, the top level fetches the reference block, the block's flow and a 64x64 target
window centred on the block shifted by its centre flow, warps the target, linearizes
brightness constancy with a robust (Charbonnier) data weight and edge-aware smoothness
weights, and streams one 128-bit coefficient word per pixel into one of four solver tiles.
A tile runs red-black block successive over-relaxation on the flow increments and returns
the refined flow, which the top writes back over AXI4.

The design is in ASAP7 with a 1,039.5 MHz core clock (962 ps). Ports and registers are in
the interface document, and the exact arithmetic is in the numerics document.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``ofe_top``
     - five units, six SRAMs and four tiles ``u_tile0`` to ``u_tile3``
   * - hardened partition
     - ``ofe_tile``
     - one master placed four times
   * - core clock
     - ``clk``
     - 962 ps, both levels
   * - fabric clock
     - ``hclk``
     - 2.5 ns, top only, asynchronous to ``clk``
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1
   * - sizing parameter
     - ``LANES``
     - red and black lanes per tile, 2 or 4

Every flip-flop resets synchronously, except the first stages of the reset synchronizers,
because no ASAP7 scan flop has an asynchronous reset. The core reset reaches the core
through a two-stage pipeline in ``ofe_top`` (``u_rst_sync``), and each tile registers its
``rst_n`` once more. Each clock gate's wrapper ORs its domain's reset into the enable, so
registers behind an idle gate still see the reset. The core reset is synchronized into
the ``hclk`` domain from the pipeline's second stage, so that the crossing starts at a
register, and ``hresetn`` into the ``clk`` domain, and each side of every
crossing is held idle while either side is in reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - start request and configuration
     - ``hclk`` to ``clk``
     - request through a two-stage synchronizer, configuration held stable in the
       handover registers and captured in the core when the synchronized request rises
   * - start acknowledge
     - ``clk`` to ``hclk``
     - two-stage synchronizer
   * - done request with counters and error flag
     - ``clk`` to ``hclk``
     - request through a two-stage synchronizer, counters held stable until acknowledged
   * - done acknowledge
     - ``hclk`` to ``clk``
     - two-stage synchronizer
   * - core busy, core reset
     - ``clk`` to ``hclk``
     - two-stage synchronizers of level signals
   * - fabric reset
     - ``hclk`` to ``clk``
     - two-stage synchronizer of the level

Both handshakes are four-phase: a request stays high until its acknowledge is seen, and a
new request waits until the acknowledge has fallen.

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - AXI4 master
     - ``ofe_axi``
     - reads the centre flow beat, reference blocks, target windows and flow-in blocks
       into the buffers, realigning and clamping the target window; writes flow-out
       blocks, clipped to the image
   * - warp and linearization
     - ``ofe_warp``
     - one pixel per cycle: bilinear sample, gradients, data and edge weights, right-hand
       sides and block inverse, onto the load bus
   * - block scheduler
     - ``ofe_sched``
     - walks the blocks, runs fetches one block ahead, gives each warped block to an idle
       tile, grants the flow-out buffer and starts write-back, and ends the pass
   * - registers
     - ``ofe_regs``
     - AHB-Lite slave, configuration handover, status, interrupt
   * - SRAM wrappers
     - ``ofe_sram_256x128``, ``ofe_sram_256x64``, ``ofe_sram_256x32``
     - the only modules that instantiate macros

The top's SRAMs are two target windows (``fakeram_256x128``, ping-pong), two reference
blocks (``fakeram7_256x32``, ping-pong), one flow-in block and one flow-out block
(``fakeram_256x128``). Each tile holds four ``fakeram_256x64`` state banks and four
``fakeram_256x128`` coefficient banks. That is 6 + 4 x 8 = 38 macros.

Buffer layouts
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - buffer
     - word
     - address of pixel (c, r)
     - bits of the pixel
   * - target window
     - 16 pixels of a window row
     - ``r * 4 + c / 16``
     - ``8*(c%16)+7 : 8*(c%16)``
   * - reference block
     - 4 pixels of a block row
     - ``r * 8 + c / 4``
     - ``8*(c%4)+7 : 8*(c%4)``
   * - flow in, flow out
     - 4 pixels of a block row
     - ``r * 8 + c / 4``
     - ``32*(c%4)+31 : 32*(c%4)``

The AXI master writes only words that hold image pixels; the warp unit ignores the other
words, treating reference pixels and flow outside the image as 0.

Warp unit interface
~~~~~~~~~~~~~~~~~~~

``ofe_warp`` has these ports. Every SRAM read returns its data on the cycle after the
request.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronized core reset, clock-gate test enable
   * - ``start``
     - in
     - one-cycle pulse: warp the block described by the inputs below, which hold until
       ``done``
   * - ``block_x[11:0]``, ``block_y[11:0]``
     - in
     - block's upper left pixel
   * - ``shift_u[11:0]``, ``shift_v[11:0]``
     - in
     - centre shift SU and SV, signed
   * - ``img_width[11:0]``, ``img_height[11:0]``, ``alpha[11:0]``, ``epsilon[7:0]``
     - in
     - pass configuration
   * - ``tgt_ce``, ``tgt_addr[7:0]``, ``tgt_rdata[127:0]``
     - out, out, in
     - read port of the target window that the scheduler selects
   * - ``ref_ce``, ``ref_addr[7:0]``, ``ref_rdata[31:0]``
     - out, out, in
     - read port of the reference block that the scheduler selects
   * - ``fin_req``, ``fin_addr[7:0]``, ``fin_gnt``, ``fin_rdata[127:0]``
     - out, out, in, in
     - read of the flow-in buffer. A request is served only in a cycle with ``fin_gnt``
       high. The warp unit's reads have priority, and the AXI master's flow-in beats wait
       in a short queue for a free cycle, so ``fin_gnt`` falls only in a cycle in which a
       beat arrives at a full queue.
   * - ``fin_rows_valid[5:0]``
     - in
     - rows of this block's flow-in that are complete in the buffer (0 to 32)
   * - ``fin_rows_read[5:0]``
     - out
     - rows of the flow-in buffer that the warp unit no longer needs (0 to 32)
   * - ``ld_valid``, ``ld_first``, ``ld_coef[127:0]``, ``ld_flow[31:0]``
     - out
     - the load bus, registered, as at the tile
   * - ``stall``
     - out
     - high for each cycle, between ``start`` and ``done``, in which the unit had a
       pixel to produce and could not produce it
   * - ``clamp``
     - out
     - high once for each pixel whose sample was clamped to the window
   * - ``done``
     - out
     - one-cycle pulse after the last load word of the block
   * - ``busy``
     - out
     - high from ``start`` until ``done``

Solver tile
-----------

The tile holds one block: its flow and increments in four ``fakeram_256x64`` state banks
and its coefficient words in four ``fakeram_256x128`` coefficient banks. A state word holds
two pixels of one colour in one row. A red lane and a trailing black lane update both
unknowns of a pixel together, because relaxing du and dv separately diverges. The red
update takes at most 11 cycles from the SRAM read to the result forwarded to the black
lane. The black lane trails by one row plus that latency, so every red neighbour that a
black pixel needs is already produced, and the result equals a sweep of all red pixels
followed by all black ones.

.. list-table:: Block period
   :header-rows: 1

   * - phase
     - cycles at ``LANES`` = 2
     - at ``LANES`` = 4
   * - load, one word a cycle
     - 1,024
     - 1,024
   * - ten sweeps
     - 5,120
     - 2,560
   * - stagger, drain, handshakes
     - about 60
     - about 60
   * - unload
     - 256
     - 256

The requirement is at most 7,000 cycles a block. The tile measures 6,462 cycles at
``LANES`` = 2 and 3,885 at ``LANES`` = 4 in its own unit test, and the top-level
testbench's sustained workload measures a steady-state period of 6,590 cycles, 6,581 at a
read latency of 300 cycles. ``LANES`` stays at 2, the count nearest the planned 26,000
cells a tile, although both counts came out far above it.

Size
----

The plan's estimates were 26,000 cells a tile and 17,000 to 24,000 for the top's own
logic. Synthesis, mapped to ASAP7 at the slow corner with Booth multipliers, measured these
counts:

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - note
   * - ``ofe_tile``, ``LANES`` = 2
     - 69,796
     - 70,820 before register arrays were mapped ahead of synthesis, 66,342 with the default
       Brent-Kung carry trees, 78,434 before the lane was retimed
   * - ``ofe_tile``, ``LANES`` = 4
     - 143,242
     - with the first synthesis script
   * - ``ofe_top``, own logic
     - 87,691
     - 81,897 without buffers and ties; the warp unit is 64,428 and the AXI master 14,939

The multipliers set the size. A tile lane forms four 16 x 31-bit inverse products and
eight 12 x 16-bit neighbour products a cycle, and the warp unit 28 products a pixel, each
summed with its addends in one carry-save tree. The top's count is still over the 1.5 times
its planned size that sign-off allows, so fewer or narrower products in the warp unit are
the next piece of RTL work.

Floorplan and clocking
----------------------

The floorplan of both levels, the pin plan, the power grid and the clocking plan are
derived in the implementation flow's document. In short, the die is a 1.6:1 rectangle with
the four tiles in a 2x2 array around a 100 um vertical spine that holds the top's logic
and its six SRAMs. Each tile faces the spine with all of its ports on one edge, so the
left tiles are placed R0 and the right ones MY. AXI4 pins are on the south edge, and the
AHB-Lite, interrupt and scan pins on the west edge.

The outline follows from the measured tile. The tile's placed cells (10,324 um2 on the
routed-stage run that the top is built on) at 56% utilization, beside its eight banks
(8,427 um2), give a core of 210.006 x 126.9 um and a die of 211.086 x 127.98 um. Two tile
widths and the spine give the top's core width, two tile heights and a 9.64 um channel its
tile array, and the south strip makes up the 1.6:1 ratio:

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
   * - tile die
     - 211.086 x 127.98
   * - top core width, two tiles and the 100 um spine
     - 522.18
   * - top die
     - 523.26 x 327.24 (1.599:1)
   * - south strip below the lower tiles
     - 60.56

The floorplan scripts hold these sizes: the tile's width and pins are fixed in its settings,
and the top derives its outline from the tile's.

RTL freeze
----------

The RTL is frozen at commit ``0aa59cb``, the last change to ``rtl/`` (the core reset reaches
the ``hclk`` synchronizer from the reset pipeline's second stage). From then on, an RTL
change needs a reason from a report, a review finding or a failing test, named in its
commit. One such reason is already open: the top's own logic is over its cell budget, and
the next change to the warp unit will answer the size report. The crossings report gave
another. The core busy level was a decode of ``ofe_regs_core``'s two state bits ahead of its
``hclk`` synchronizer and could glitch when the pass moves from RUN to REPORT, so it is now
a flop of its own, set and cleared with the state.

The top's global-route timing report of run 30 gave two more. Its worst path ran from the
input ``m_axi_arready``, which has 385 ps of the cycle outside, through the 28-bit add that
moves a job on to its second burst after a 4 KB crossing, into ``job_addr`` (-147.0 ps at the
slow corner). The AXI4 master now works out a job's split when the job loads and keeps the
first length, the remainder and the next page in registers, so ``m_axi_arready`` only selects
between the job and its remainder. The read address channel is unchanged cycle for cycle.
Its worst register-to-register paths in the warp unit ran from the registered ``RSQRT``
value through the whole ``EPS * RSQRT`` product and its adder (-103 ps). The table is now
read in stage 5, stage 6 forms the product's two carry-save rows and stage 7 adds them, so
the pipeline keeps its 18 cycles and every result. The warp unit's document gives the stage
slacks before and after.

The sign-off timing report of top run 35 gave the next one. All 62 setup misses at the slow
corner (-42.0 ps worst) ran from the receive side's stage register through the target
realignment, 26 to 30 levels, into the write-data pins of the target buffers. The receive
side now loads each target write into a write register and makes it a cycle later, and the
window is handed over a cycle later to match. The bench's block period did not grow: 6,572
cycles on the sustained workload against 6,575 before, and 6,553 at 300 cycles of read
latency both times (the bench's workload and latency300 runs at the commit that made the
change and at the one before).

The size report gave the sixth: the top's own logic synthesized to 82,418 cells against
51,000, 64,293 of them in the warp unit. The unit now forms its squares from half an AND
array, takes unsigned operands where the sign bit was always zero, carries the dropped low
bits of stages 8 and 10 rather than their full sums, and stores every other entry of its
line buffer, delay lines and row-cache queue inverted, because the library's flops have an
inverted output only. Every output bit is unchanged (the warp unit's tests and a random
co-simulation of the old unit against the new over 4,500 blocks), and the unit falls to
58,533 cells, the top to 77,388 by the size check's count, still over its limit.

Related documents
-----------------

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Talkeetna-OFE interface
     - ports, registers, AXI4 and AHB-Lite behaviour, resets, tile ports
   * - Arithmetic of the warp unit and the solver
     - every arithmetic step, bit-exact
   * - Reference model
     - the model, test cases and the number-format study
   * - Solver tile microarchitecture
     - banks, schedule, stagger, lane pipeline
   * - Warp unit
     - pipeline, row cache and its no-stall condition
   * - Top-level units
     - AXI4 master, scheduler, registers and handshakes, block rate
   * - Talkeetna-OFE implementation flow
     - flow, constraints, floorplans and derived sizes
   * - Talkeetna-OFE verification plan
     - testbench runs and what each covers
   * - Design review
     - findings and the tests that cover them
