Talkeetna-OFE verification plan
===============================

The top-level testbench ``ofe_tb`` checks ``ofe_top`` at its ports only. It was written
from the interface document, and every pass it runs is compared word for word with the
bit-exact reference model. The model's results are the generated cases under
``tests/cases/top``. A four-state reset check in Icarus Verilog runs beside it.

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
     - ``edges`` (77 x 45), then ``clamp`` (100 x 70) and ``single`` (1 x 1) without a
       reset between them, random bytes in every padding byte of the pixel beats, 30%
       back-pressure, read gaps
     - model results, no read beyond the pixel beats, no write outside the pixels. The
       last block row and column are 13, 6 and 1 pixels deep, and in ``clamp`` three
       more blocks of 6 rows follow the first one through the flow-out buffer.
     - R3, S1
   * - ``gradient``
     - ``grad_low`` (dv/dx = 0.25) and ``grad_high`` (dv/dx = 1.0)
     - model results, ``STALL_COUNT`` 0 for ``grad_low`` and above 0 for ``grad_high``
     - R11
   * - ``omega``
     - ``omega100``, ``omega150``, ``omega190`` (32 x 32 textured, omega 1.0, 1.5, 1.9)
     - model results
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
       write latency 150; the memory is reset with it
     - in the reset: ``STATUS`` shows CORE_RESET and not BUSY, START gets ERROR, no DONE,
       configuration kept. An AHB transfer in the first ``hclk`` cycle after the reset
       is OKAY, CORE_RESET clears within three reads, no AXI traffic follows without a
       START, and a full pass then matches the model.
     - R8, R9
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

The sign-off mutation check leaves the changes below alive. Each either keeps every
result that the interface fixes or needs stimulus that no case provides yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - why no run fails
   * - ``ofe_axi.sv``: bit 1 of the read-issue credit count stuck at 1
     - Reads leave later than they could, never earlier. ``latency300`` measures 6,814
       cycles a block instead of 6,564, still within the 7,000 required.
   * - ``ofe_clock_gate.sv``: SE pin of the clock gate stuck at 1
     - The gate is always open, which costs power only.
   * - ``ofe_reset_sync.sv``: the scan bypass taken in functional mode
     - The core leaves reset two ``clk`` cycles early. The interface fixes no cycle for
       the first transfer after ``rst_n`` rises, and START is refused until
       ``CORE_RESET`` clears, when the core is out of reset either way.
   * - ``ofe_warp_cache.sv``: the victim pointer not cleared at a block start
     - Equivalent. Every line is empty after the clear, so the stale pointer only
       rotates the order in which lines are filled.
   * - ``ofe_warp_cache.sv``: the victim search counting the victim itself
     - Harmful only when every other line is held by a pixel of the lookahead, which
       needs flow that jumps by many pixels from one pixel to the next. No case has such
       flow; a case with random flow per pixel would show it.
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

Running
-------

From any directory::

    tests/bench/run.sh            # build, then every run in tests/bench/runs.txt
    tests/bench/run.sh edges      # build, then one run
    tests/xcheck/run.sh           # four-state run

``tests/bench/run.sh`` builds with Verilator into ``build/bench/obj`` and runs from the
repository root, two runs at a time, each with the entry of ``runs.txt`` followed by
``+period_ns=0.962``. Logs go to ``build/bench/logs``. A run passes when it exits 0, its
last line other than Verilator's closing report is ``BENCH PASS``, and no ``BENCH FAIL``,
``%Error`` or failed assertion was printed. The script ends with a count of passed and
failed runs and exits non-zero on any failure. ``reset_min`` adds
``+verilator+rand+reset+2`` so that every register starts from a random value. The build
takes about six minutes on two threads, and the twelve runs together take about 12 s.

``tests/xcheck/run.sh`` writes the netlist and logs to ``build/bench/xcheck`` and prints
``XCHECK PASS`` or ``XCHECK FAIL``, exiting non-zero on failure. Given a netlist file as
its argument it skips the conversion, which is how a netlist edited by hand (a reset
removed, say) is checked.
