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
* the *warp* walk starts the warp unit on a block once its window and its flow-in rows are
  complete and a tile is idle, and steers the load bus to that tile;
* the *write-back* walk unloads finished blocks, in the order they were loaded, into the
  flow-out buffer and has the AXI master write them out.

Each target and reference buffer half is free, filling, ready or being warped. Block n+1
is fetched into the half that block n-1 has just released, so the fetch of block n+1
overlaps the warp of block n. The fetch of a block's flow-in rows waits for the warp of the
previous block to release them, and the warp of a block waits for all of its flow-in rows.
Apart from the buffer halves, that is the only coupling between the two walks.

We wait for the whole flow-in block because of the first block of a pass, and of any block
whose window is late. Its rows would then arrive at one beat a cycle while the warp unit
reads them, the flow-in write queue would stay full, and the warp unit would be refused
for the length of the stream. Waiting costs nothing when the fetch runs ahead, since the
last row of block n+1 is released about 50 cycles before the warp of block n ends and
arrives L + 20 cycles after that.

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

Block rate
~~~~~~~~~~

Three things limit how often the top can hand a tile a block: the warp unit, the number
of read bursts in flight, and for windows clamped at the right edge the fill queue. The
figures below are worked out from the issue sequence with read latency L, the cycles from
a read address handshake to the cycle before the first beat.

The warp unit takes about 1,040 cycles a block, 1,024 pixels and its pipeline.

A block costs 129 read bursts however they are ordered: the centre beat, 32 reference
rows, 64 window rows and 32 flow-in rows. The interface allows 32 read bursts in flight. A
burst holds its descriptor from its address handshake until its last beat, which is
L + len cycles, and the next burst's address leaves two cycles later, because the freed
descriptor and the registered ARVALID each take a cycle. An interior block of 641 beats
therefore needs at least (129 (L + 2) + 641) / 16 cycles. At L = 0 the read data itself,
one beat a cycle, is the larger term.

An edge block here is the last block of a block row. Its window is clamped on the right
and each row is read as three beats for four window words, because the last beat
completes three words and the first one completes none. The first table below was worked
out for 16 read bursts and the 16-entry receive queue of that time, whose credit let seven
such rows be in flight, so the 64 rows took about nine round trips of L + 20 cycles. The
other 65 bursts of the block go at the rate of the interior bound, since the master issues
the reference rows before the window and the flow-in rows after it.

.. list-table:: Cycles a block
   :header-rows: 1

   * - limit
     - L = 0
     - L = 300
     - L = 500
   * - warp unit
     - 1,040
     - 1,040
     - 1,040
   * - read bursts, interior block
     - 641
     - 2,475
     - 4,090
   * - read bursts and queue credit, edge block
     - 640
     - 4,150
     - 6,800
   * - block rate, interior
     - 1,040
     - 2,475
     - 4,090
   * - block rate, edge
     - 1,040
     - 4,150
     - 6,800
   * - measured, interior
     - 1,100 to 1,200
     - 2,460 to 2,500
     - 4,060 to 4,100
   * - measured, edge
     - 1,100
     - 3,990 to 4,050
     - 6,590 to 6,630

The tiles need a block every 1,750 cycles for a block period of 7,000. At L = 0 the top
is limited by the warp unit with about 600 cycles of slack. At L = 300 it is not: a tile
period spans four blocks, and in the 128-pixel workload one of them is an edge block, so
the period comes to about 3 x 2,475 + 4,150 = 11,600 cycles. The bench measures 11,505.

The measured rows are the spacing of the first write beats of successive blocks in the
bench's 128x96 workload, run with its read latency set to 0, 300 and 500. At L = 0 the
spacing also shows gaps of about 3,200 cycles where all four tiles are busy. There the
tiles set the period, 6,586 cycles.

No ordering of the reads helps, since the interior figure is the bound of 16 bursts in
flight and the measured spacing sits on it. Reaching 1,750 cycles at L = 300 needs at
least 23 read bursts in flight, and 32 lower the bound of an interior block to about 1,240
cycles. ``READ_BURSTS`` is therefore 32, the interface's limit.

The edge block then needs many of its rows in flight as well. Each row in flight holds an
entry of the fill queue (see the receive path below), so ``FILL_DEPTH`` entries allow that
many rows, and the 64 window rows take about 64 / ``FILL_DEPTH`` round trips of L + 20
cycles. Three interior blocks take about 3 x 1,430 = 4,290 cycles of the 7,000, which
leaves some 2,700 for the edge block, of which its other 65 bursts take about 600. At
L = 300 that asks for at least 11 rows in flight. ``FILL_DEPTH`` is 16, which brings the
window to about 1,300 cycles and keeps the period set by the tiles. With 8 the block
period misses the requirement.

The table gives the block period of the testbench's ``latency300`` run and the spacing of
successive blocks. The first two rows are from the earlier receive queue, where every
beat took an entry. The last row is the design in force.

.. list-table::
   :header-rows: 1

   * - read bursts, queue
     - interior block
     - edge block
     - block period
   * - 16, receive queue of 16
     - 2,460 to 2,500
     - 3,990 to 4,050
     - 11,505
   * - 32, receive queue of 32
     - 1,410 to 1,450
     - 1,780 to 1,920
     - 6,564
   * - 32, fill queue of 8
     - 1,410 to 1,440
     - 2,970 to 3,000
     - 7,272
   * - 32, fill queue of 16
     - 1,410 to 1,450
     - 1,770 to 1,930
     - 6,581

At 32 an interior block takes about 1,430 cycles rather than the bound of 1,240, so some
other step of the fetch now shows. We have not traced which one. The period is set by the
tiles again.

At L = 40 the last flow-in row of block n+1 arrives at about the time the warp of block n
ends, so the wait costs little. With the earlier receive queue the bench's workload at
L = 40 had a block period of 6,584 cycles with the wait and the flow-in pacing, against
6,698 without either. It now measures 6,590. At L = 300 the
read channel sets the rate, and the measured spacing matches the bound.

AXI master
----------

The master keeps everything in order. It uses ID 0 on both channels, issues each read as a
*job* of one row segment (one to eight beats), and splits a job that crosses a 4 KB page
into two bursts. A job never exceeds 128 bytes, so it crosses at most one page boundary.
Every read burst leaves a descriptor in a queue of ``READ_BURSTS`` entries, 32 as the
interface allows. The queue's fill limits the outstanding read bursts. A descriptor holds
only the kind, the buffer half and whether the burst ends a row and a kind, since the rows
of a kind come back in order from row 0. The receive side counts the rows and the beats
within a row, and gives every returning beat its tag from the head descriptor and the
counts.

Read sequence
~~~~~~~~~~~~~

For each block the master issues, in this order:

#. the centre flow beat. Its address is ``FLOW_IN_BASE + cy * FLOW_STRIDE + 4 * cx``
   rounded down to the beat, with cx and cy clamped to the last column and row;
#. the reference rows, one or two beats a row, rows below H skipped;
#. the 64 target rows, once the centre beat has come back and the window geometry has
   been worked out in three register stages;
#. the flow-in rows, up to eight beats a row, each issued only when the scheduler reports
   that the warp of the previous block has released that row, and paced as described
   under the flow-in write queue.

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

Receive path and left-over words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat is tagged on arrival and held for one cycle in a stage register, and in the
next cycle it is written to its buffer. A target buffer write goes through one more register:
the word is realigned and its address chosen in the beat's cycle, loaded into the write
register, and written from there in the following cycle, so the realignment's byte shift and
fills end in a flop beside the receive side rather than at the target buffer's write-data
pins across the die. The reference copy reads the target port only in a cycle with no write
due from that register, and the window is handed to the scheduler a cycle after its last write
was decided, when that write is made. The centre beat goes to the shift registers, a
reference beat to the staging words and a flow-in beat to the flow-in queue below. A target
beat writes the one window word whose last byte it brings, if there is one. There is no
queue of beats, so the read data never waits and ``m_axi_rready`` can stay high.

A row of an interior window has four or five beats and never more than one word a beat.
A row of a window clamped sideways has fewer beats than words. Its extra words, the
*left-over words*, are of two kinds:

* *fill words*, all of whose pixels lie left or right of the image, so every byte is the
  row's first or last pixel;
* at most one *wide word* a row. It starts in the row's last beat and runs past the image's
  right edge, so it needs bytes ``o`` to 15 of that beat.

Left-over words are written in cycles in which the target port is free: no beat in the
stage, or a beat that writes no word of its own. The wide word goes first, then fill
words, then the reference copy. For example, with W = 128 and OX = 84 every row reads beats
5 to 7. Beat 5 completes no word, beat 6 completes word 0, and beat 7 completes word 1, the
wide word 2 (columns 116 to 127 and four fill bytes) and the fill word 3.

The wide word waits in the previous-beat register, which the next target beat overwrites.
Where the window starts inside the image, the first beat of every row completes no word,
so the wide word of row r is written at the latest in the cycle of row r+1's first beat.
Where it starts left of the image (only in images narrower than 63 pixels), that beat has
a word of its own, and the master issues the next row only after the wide word is
written, one row a round trip.

The fill words of a row need only two bytes, byte 0 of its first beat and byte
``(W-1) % 16`` of its last. They wait in a fill queue of ``FILL_DEPTH`` entries (16), one
entry a row, pushed with the row's last beat. Every row of a window has the same fill
words, so the entries come in row order and need no row number. A target row with fill
words is issued only if the fill queue has an entry for it, counting the rows in flight.
The queue therefore cannot overflow whatever the timing of the read data, since a row
cannot push before it is issued. The sizing of ``FILL_DEPTH`` is under the block rate
above.

The window is complete once its last beat has been taken, the wide word is written and
the fill queue is empty. The fetch of the next block waits for that before it works out
its own window, because the window constants and the previous-beat register still belong
to this window. The window keeps its own copy of the shift, since the next block's centre
beat can arrive before the last left-over word is written.

The previous-beat register, the fill queue entries, the three flow-in queue entries and
the two write-data entries each sit behind a clock gate of their own, in place of hold
multiplexers.

Flow-in write queue
~~~~~~~~~~~~~~~~~~~

The warp unit reads the flow-in buffer at most about one cycle in four, and its reads come
first. A flow-in beat that finds the port free and nothing waiting is written from the
stage at once. Otherwise it waits in a three-entry queue, which writes its head in the first
cycle without a warp read. ``fin_gnt`` falls only in a cycle in which a beat arrives at a
full queue, which then writes its head to make room, so the queue never holds back the read
data. The receive side reports a flow-in row complete only when its last beat is in the
buffer.

The queue alone is not enough when many released rows wait to be read, for example when
the next block's window was late. Their beats would come back at one a cycle, and with the
warp unit's reads the port would need more than one access a cycle for as long as the
stream lasts. While the warp unit is busy the master therefore issues at most one flow-in
row every 16 cycles (``FIN_PACE``). Eight beats and about four warp reads then share 16
cycles. In the eight cycles of a burst the warp unit reads about twice, and the queue
takes the beats that meet a read. The warp unit releases a row only every 32 cycles, so
the pacing only slows a backlog. At L = 300 the 32 bursts in flight allow one row every 10
cycles, so the pacing costs almost nothing there either.

A one-entry queue gave ``grad_low`` 3 stall cycles, where the bench requires none, and a
two-entry queue refused one warp read in the top-level smoke test at L = 0, which requires
none either. Three entries pass both, and the bench's cases stall about as often as with
the earlier four-entry queue (``workload`` 220 cycles against 218).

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

The write side sits behind its own clock gate. It is open from ``wb_start`` until the
block's last write response has come back and the two status pulses after it have
cleared. At L = 300 the write side is busy for about 300 of every 2,500 cycles, and
between passes not at all.

Registers and crossings
-----------------------

``ofe_regs`` is an AHB-Lite slave with no wait states. The address phase is registered,
reads are decoded from the registered address in the data phase, and writes take effect
at the end of the data phase. A transfer of a size other than a word, or any write to
``CTRL`` while ``STATUS.CORE_RESET`` or ``STATUS.BUSY`` is 1, gets the two-cycle ERROR.
The decision uses the registered address phase and the status registers only, so
``ahb_hwdata`` reaches no output within the cycle. It only selects, through bit 0, whether
an accepted ``CTRL`` write starts a pass.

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

A ``CTRL`` write is refused while any of the three terms of BUSY is 1, so the handover
registers are only loaded while both sides of the handshake are idle and the core is not
reading them. They have no reset.

Done handshake
~~~~~~~~~~~~~~

At the end of the pass the core raises ``done_req`` and stays busy. The scheduler's stall
and clamp counters and the error flag do not change until the next pass starts, and a core
reset does not clear them, so they are stable for the whole handshake even when ``rst_n``
falls while the request is on its way. The fabric side, on the first cycle in which it sees the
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
     - Core registers, scheduler, AXI master and link registers clear, but for the pass
       counters and the error flag, which hold for a done report in flight. The AXI handshake
       outputs are low while the pin is low. In the fabric, ``STATUS.CORE_RESET`` rises two
       or three edges later, ``start_req`` and ``done_ack`` clear, BUSY falls with the synchronized
       core busy, and a ``CTRL`` write gets ERROR. Register contents stay.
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
* ``rst_n``, ``hclk`` side: ``STATUS.CORE_RESET`` is up after two or three edges and
  ``start_req`` is cleared on the next, at most 10 ns after the fall. The core's request
  synchronizer comes out of reset two ``clk`` edges after the pin rises, so with 10 ns of
  reset it still samples the cleared request and never starts a pass from a stale one.
* ``hresetn``, ``hclk`` side: one edge clears every register, since the reset is used
  directly.
* ``hresetn``, ``clk`` side: the core sees the synchronized level after two or three edges
  and drops its handshake outputs on the next, so eight cycles leave margin for one
  missed sampling edge.

Open points
-----------

* At L = 300 the testbench's ``latency300`` run measures a block period of 6,581 cycles
  with 32 read bursts in flight, within the 7,000 required but with little margin. At 16
  bursts the same run measured 11,505.
* A window that starts left of the image and runs past its right edge (images narrower than
  63 pixels) is fetched one row a round trip, because of its wide words.
* ``STATUS.BUSY`` lags the core by two ``hclk`` edges after ``hresetn`` rises. A START in that
  gap while the core is still busy is accepted, and the pass runs after the current one.
