Top-level units
===============

The top level of Talkeetna-OFE wraps the warp unit and the four solver tiles in four units
of its own: the AXI master ``ofe_axi``, the block scheduler ``ofe_sched``, the registers
``ofe_regs`` with their core-side partner ``ofe_regs_core``, and one ``ofe_tile_link`` per
tile. The core reset passes through ``ofe_reset_sync`` (``u_rst_sync``) before it reaches any
of them. Their ports and registers are given in Talkeetna-OFE interface and are not
repeated here.

Block pipeline
--------------

A pass is three raster walks over the same blocks, kept by the scheduler:

* the *fetch* walk hands a block to the AXI master, which reads it into the free half of the
  ping-pong target and reference buffers and into the flow-in buffer;
* the *warp* walk starts the warp unit on a block once its window is complete and a tile is
  idle, and steers the load bus to that tile;
* the *write-back* walk unloads finished blocks, in the order they were loaded, into the
  flow-out buffer and has the AXI master write them out.

Each target and reference buffer half is free, filling, ready or being warped. Block n+1
is fetched into the half that block n-1 has just released, so the fetch of block n+1
overlaps the warp of block n. The fetch of a block's flow-in rows waits for the warp of the
previous block to release them, which is the only coupling between the two walks apart
from the buffer halves.

The warp goes to the lowest-numbered tile that is idle as seen through its link register
and not already given a block. The scheduler marks a tile busy the moment it starts the
warp, because ``tile_idle`` only falls a few cycles after ``ld_first``. The tile is marked
free again after its 256th unload beat.

Unload and write-back
~~~~~~~~~~~~~~~~~~~~~

A small queue records the tiles in load order. When the flow-out buffer is free, the
scheduler raises the grant of the tile at the head of the queue and holds it until the
first beat arrives through the link. The following 255 beats arrive on consecutive cycles
and are written to buffer words 1 to 255. The write-back then reads the buffer, and the
buffer is free again as soon as the last beat has been read into the write-data queue, so
the next unload can start while the last beats of the block are still on the bus.

The pass ends when the write-back walk has passed the last block, the flow-out buffer is
free and the write side of the AXI master has no burst without its response. Only then is
the done event raised.

Cycle estimates
~~~~~~~~~~~~~~~

The table gives the fetch of one interior block (window rows of five beats) counted from
the fetch command, with the read latency L of the interconnect and no other stall. The
figures are worked out from the issue sequence, not measured. A warp takes about 1,030
cycles (1,024 pixels and its pipeline).

.. list-table::
   :header-rows: 1

   * - step
     - L = 0
     - L = 300
   * - centre and reference addresses issued (two row-address multiplies of 12 cycles)
     - 90
     - 90
   * - centre beat back, window geometry and first target address
     - 110
     - 335
   * - target rows 0 to 47 received
     - 350
     - 880
   * - reference copy done (256 free cycles of the target port)
     - 510
     - 615
   * - target rows 48 to 63 received, window ready
     - 600
     - 1,000

Both figures are below the warp time, so for interior blocks the top is limited by the
warp unit at about 1,030 to 1,100 cycles a block. The flow-in rows of block n+1 trail the
warp of block n by L plus a few cycles, which is far less than the 1,024 cycles between
the warp of block n reading row y and the warp of block n+1 needing the same row. Four
tiles at about 6,460 cycles a block need a block every 1,615 cycles, which leaves about
500 cycles a block of slack.

Edge blocks are slower at high latency. See the receive queue below. In the 39x37 smoke
test, where all four blocks are edge blocks and the stand-in warp needs about 1,550 cycles
a block, warps start about 1,550 to 1,800 cycles apart at L = 0 and 2,300 to 3,200 cycles
apart at L = 300 with 10% of the read beats delayed at random.

AXI master
----------

The master keeps everything in order. It uses ID 0 on both channels, issues each read as a
*job* of one row segment (one to eight beats), and splits a job that crosses a 4 KB page
into two bursts. A job never exceeds 128 bytes, so it crosses at most one page boundary.
Every read burst leaves a descriptor with its kind, buffer half, row, first beat and length
in a 16-entry queue. The queue's fill limits the outstanding read bursts to 16, and the
receive side reads it to give every returning beat a tag.

Read sequence
~~~~~~~~~~~~~

For each block the master issues, in this order:

#. the centre flow beat. Its address is ``FLOW_IN_BASE + cy * FLOW_STRIDE + 4 * cx``
   rounded down to the beat, with cx and cy clamped to the last column and row;
#. the reference rows, one or two beats a row, rows below H skipped;
#. the 64 target rows, once the centre beat has come back and the window geometry has
   been worked out in three register stages;
#. the flow-in rows, up to eight beats a row, each issued only when the scheduler reports
   that the warp of the previous block has released that row.

Row addresses come from a shift-and-add multiplier (``ofe_axi_rowaddr``) that computes
``base + row * stride`` in up to 12 cycles, once per row kind and block. Successive rows then
step by the stride. A target row whose image row is clamped keeps the previous address, so
rows above and below the image repeat the edge row as the interface requires.

Window realignment and clamping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``OX = BX - 16 + SU``, every window row reads the beats from ``clamp(OX) >> 4`` to
``clamp(OX + 63) >> 4``, at most five. Write ``OX = 16q + o`` with ``o`` from 0 to 15. Word j of
the window row holds columns ``OX + 16j`` to ``OX + 16j + 15``. Unclamped, these are bytes
``o`` to ``o + 15`` of the beat pair ``(q + j, q + j + 1)``. The receive side keeps the previous
beat of the row, and writes word j when beat ``e_j = clamp(q + j + (o != 0), first, last)``
arrives, from the pair (previous, current) shifted right by ``o`` bytes. Where the word lies
wholly in the last beat, the pair is (current, current). Bytes whose column is below 0 take
byte 0 of the current beat, which is then beat 0. Bytes whose column is at or beyond W take
byte ``(W-1) % 16`` of the current beat, which is then the last beat of the row. The four
``e_j``, the two byte counts of each word and the shift are window constants, computed once
per window, so the per-beat path is a barrel shift and two thermometer masks.

For example, with W = 40 and OX = -20 the row reads beats 0 to 2 (columns 0 to 39).
Word 0 (columns -20 to -5) is all fill and word 1 (columns -4 to 11) has four fill bytes.
Both come from beat 0, word 2 comes when beat 1 arrives and word 3 when beat 2 arrives.

Reference staging
~~~~~~~~~~~~~~~~~

A reference beat holds four words of the 32-bit reference buffer, but read data can arrive
on every cycle and ``m_axi_rready`` is never low. The master therefore writes each
reference beat whole into words 192 to 255 of the target half being filled, and a copy
engine moves it word by word into the reference half in the cycles when the receive side
is not writing the target buffer. Only words that hold an image pixel are copied. Window
rows 48 to 63 are issued only after the copy has finished, because their words overwrite
the staging area. Responses return in order, so all reference beats of a block arrive
before its first target beat.

Receive queue and its credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat enters a 16-entry queue (``RX_DEPTH``) and is drained in one cycle, except a
target beat that completes several window words, which stays one cycle per word. That
happens only where the window is clamped sideways, where a row takes ``4 - k'`` extra
cycles, ``k'`` being the number of its beats that complete a word. Since ``m_axi_rready``
never falls, the issue side must make sure that the queue cannot overflow however the
interconnect bunches the read data. A job is issued when either of two bounds allows it:

* the beats issued and not yet drained, including the new job, fit in the queue;
* the extra cycles of the target rows in flight, plus those of the beats that arrived
  since the queue was last empty, plus the new row's, are at most ``RX_DEPTH - 1``.

The second sum saturates at 63, since a queue that stays busy for long can gather more
than that.

The first bound suits rows of one or two beats, the second rows of three. Interior rows
have no extra cycles and are never held.

Both bounds are conservative at high latency. At L = 0 they cost nothing. At L = 300 a
window clamped on one side needs several round trips, which the table below gives. The
first row is a left-edge block with a small shift, the second a right-edge block under a
uniform flow of 40 pixels.

.. list-table::
   :header-rows: 1

   * - window rows
     - extra cycles a row
     - rows a round trip
     - window at L = 300
   * - three beats
     - 1
     - 15
     - about 1,600 cycles
   * - one beat
     - 3
     - 16
     - about 1,600 cycles
   * - two beats
     - 2
     - 8
     - about 2,600 cycles

Such a block takes longer than the warp, but the tiles' slack of about 500 cycles a block
absorbs one slow block among four.

Write-back
~~~~~~~~~~

For block (BX, BY) the write side writes rows BY to ``min(BY + 31, H - 1)``, each as the
``ceil((W - BX) / 4)`` beats (eight at most) that hold image pixels. A row is one burst, or
two where it crosses a 4 KB page. The last beat of a row carries ``WSTRB`` for the valid
pixels only, four bytes a pixel. The buffer is read one beat ahead into a two-entry queue,
so ``m_axi_wdata`` comes from registers and a beat can be sent every cycle. At most 16 write
bursts are open, counted from the address to the response. Error responses on either
channel set a flag that the done report carries.

While ``rst_n`` is low, the VALID outputs and both READY outputs are gated by the pin
itself, because the reset pipeline clears the master's own registers only two edges later.

Registers and crossings
-----------------------

``ofe_regs`` is an AHB-Lite slave with no wait states. The address phase is registered,
reads are decoded from the registered address in the data phase, and writes take effect
at the end of the data phase. A transfer of a size other than a word, or a write of
``START`` while ``STATUS.CORE_RESET`` or ``STATUS.BUSY`` is 1, gets the two-cycle ERROR.

Note that the START check depends on ``ahb_hwdata[0]``, which arrives in the data phase.
The first ERROR cycle is therefore a short combinational path from that bit to
``ahb_hreadyout`` and ``ahb_hresp``. All other terms of it come from registers.

Start handshake
~~~~~~~~~~~~~~~

#. An accepted START copies the RW configuration into the handover registers and raises
   ``start_req``. ``STATUS.BUSY`` is the OR of ``start_req``, the synchronized acknowledge
   and the synchronized core busy, so it reads 1 from the next cycle on.
#. In the core, ``ofe_regs_core`` sees the synchronized request while idle, copies the
   handover registers into its own configuration registers, starts the pass and raises
   ``start_ack``.
#. The fabric side drops ``start_req`` when it sees the acknowledge, and the core drops
   ``start_ack`` when it sees the request fall.

START is refused while any of the three terms of BUSY is 1, so the handover registers are
only loaded while both sides of the handshake are idle and the core is not reading them.
They have no reset.

Done handshake
~~~~~~~~~~~~~~

At the end of the pass the core raises ``done_req`` and stays busy. The scheduler's stall
and clamp counters and the error flag do not change until the next pass starts, so they are
stable for the whole handshake. The fabric side, on the first cycle in which it sees the
synchronized request, stores the two counts and the error flag and sets
``IRQ_STATUS.DONE`` (and ``ERROR``) in that same cycle, then raises ``done_ack``. The core drops
the request and its busy flag on seeing the acknowledge, and the acknowledge falls in turn.
``STATUS.BUSY`` therefore falls two to three ``hclk`` cycles after ``DONE`` is set.

Resets
------

``rst_n`` reaches the core through ``u_rst_sync``: two flops with the pin as their synchronous
reset, so the core reset asserts on the first ``clk`` edge and releases on the second edge
after the pin rises. In test mode the pin drives the core directly. ``hresetn`` is the
synchronous reset of every ``hclk`` register. Each reset is also synchronized into the
other domain.

.. list-table::
   :header-rows: 1

   * - reset
     - what our units do
   * - ``rst_n`` alone
     - Core registers, scheduler, AXI master and link registers clear. The AXI handshake
       outputs are low while the pin is low. In the fabric, ``STATUS.CORE_RESET`` rises two
       edges later, ``start_req`` and ``done_ack`` clear, BUSY falls with the synchronized
       core busy, and START gets ERROR. Register contents stay.
   * - ``hresetn`` alone
     - The fabric registers clear and ``irq`` falls. The core sees the synchronized reset
       and treats the start request as absent and drops its done report, or does not
       raise it, so the pass runs on to its end without an interrupt. The core's copy of
       the configuration and the handover registers are untouched.

The synchronized busy, acknowledge and done signals reset to 0 with ``hresetn`` and follow
the core again after two edges. The synchronized core reset resets to "core running", so a
START in the first cycle after ``hresetn`` rises is not refused.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface asks for at least 16 ``clk`` and 4 ``hclk`` cycles of ``rst_n``, and at least 4
``hclk`` and 8 ``clk`` cycles of ``hresetn``. For our units this is enough:

* ``rst_n``, ``clk`` side: the core reset asserts on the first edge, the core registers
  clear on the second, the tiles' own reset register and clock gates need two or three more.
  That is five edges of sixteen.
* ``rst_n``, ``hclk`` side: ``STATUS.CORE_RESET`` is up after two edges and ``start_req`` is
  cleared on the third, at most 7.5 ns after the fall. The core's request synchronizer
  comes out of reset two ``clk`` edges after the pin rises, so with 10 ns of reset it
  always samples the cleared request and never starts a pass from a stale one.
* ``hresetn``, ``hclk`` side: one edge clears every register, since the reset is used
  directly.
* ``hresetn``, ``clk`` side: the core sees the synchronized level after two or three edges
  and drops its handshake outputs on the next, so eight cycles leave margin for one
  missed sampling edge.

Open points
-----------

* Edge windows at high read latency are slowed by the conservative queue credit. An
  exact credit would need the drain time of the queue contents. The 39x37 smoke test,
  where every window is clamped on two sides and shifted by up to 37 pixels, shows the
  worst of it.
* ``STATUS.BUSY`` lags the core by two ``hclk`` edges after ``hresetn`` rises. A START in that
  gap while the core is still busy is accepted, and the pass runs after the current one.
* None of these units has a clock gate yet.
