Warp unit
=========

The warp unit ``ofe_warp`` turns one block into 1,024 load words, one pixel a cycle in
raster order. It streams the block's flow and reference pixels into a line buffer, works
out each pixel's sample position a few pixels ahead of time, fetches the target words that
the sample needs into a small row cache, and hands the pixel, its 2x2 target patch and its
four neighbours to a 30-stage arithmetic pipeline that drives the load bus. The arithmetic
is the one in the numerics document (section "Warp: one pixel"), bit for bit. Ports are in
the specification, section "Warp unit interface".

The unit has four modules.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``ofe_warp``
     - clock gate, block constants, flow and reference reader, line buffer, sample
       position, control and load bus
   * - ``ofe_warp_cache``
     - target row cache with its pixel queue and fetch logic
   * - ``ofe_warp_linearize``
     - bilinear sample, gradients, data and edge weights, right-hand sides, block inverse
   * - ``ofe_warp_mult``
     - three-cycle signed multiplier, split on the second operand
   * - ``ofe_warp_delay``
     - delay line for values that wait for a product

Block timing
------------

``start`` loads the block constants and clears the unit. With the flow-in present and no
cache miss, a block runs as below. Every stall cycle moves the later events by one cycle,
so ``done`` always comes 1,090 cycles plus the number of stall cycles after ``start``.

.. list-table::
   :header-rows: 1

   * - cycle after ``start``
     - event
   * - 1
     - ``busy`` high, first flow-in and reference read
   * - 3
     - first pixel enters the line buffer
   * - 36
     - pixel (0, 0) leaves the row cache for the arithmetic pipeline
   * - 66
     - first load word, ``ld_first``
   * - 1,089
     - last load word
   * - 1,090
     - ``done``, ``busy`` low

The control outputs behave as follows.

.. list-table::
   :header-rows: 1

   * - output
     - behaviour
   * - ``busy``
     - registered, high from the cycle after ``start`` to the cycle before ``done``
   * - ``done``
     - one cycle, the cycle after the last load word
   * - ``stall``
     - registered, so one cycle late. High for each cycle from the third after ``start``
       in which pixels remain and the line buffer does not advance, whatever the cause (a
       cache miss, a flow-in row not yet valid, or ``fin_gnt`` low for too long)
   * - ``clamp``
     - one cycle for each pixel inside the image whose sample was clamped to the window,
       as the reference model counts it. Pixels outside the image are not counted.
   * - ``fin_rows_read``
     - 0 after ``start``, then the number of rows whose words have all been read. It is
       32 at ``done`` and stays there until the next ``start``. Its reset value is 0.

Pipeline
--------

The unit is one line of shift registers that all advance together when the pixel at the
consumer can go (the ``shift`` condition), followed by a fixed pipeline with valid bits.

.. list-table::
   :header-rows: 1

   * - part
     - depth
     - work
   * - reader
     - 2 cycles
     - reads one flow-in word and one reference word a cycle into a four-word FIFO
   * - line buffer tail
     - 1 pixel a shift
     - unpacks the FIFO head, zeroes pixels outside the image
   * - line buffer
     - 65 entries
     - u, v and R of pixels p-32 to p+32, where p is the consumer's pixel
   * - sample position
     - 2 entries
     - taken from entry p+9. First ``sx``, ``sy`` and the image check, then the window
       clamp, ``x0``, ``fx``, ``y0``, ``fy`` and the four word addresses
   * - pixel queue
     - 8 entries
     - pixels p to p+7 with their word addresses and, once resolved, their cache lines
   * - consumer
     - 1
     - selects the 2x2 patch from the lines and the neighbours from the line buffer
   * - arithmetic
     - 30 cycles
     - stages below

.. list-table:: Arithmetic pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - registered inputs
   * - 2
     - differences in the patch, flow differences to the open neighbours, smoothness index
   * - 3
     - ``top``, ``bot``, ``Ix``, ``SMOOTH`` table
   * - 4
     - ``Iy``
   * - 5
     - ``Iw``
   * - 6
     - ``It``, zeroing of ``Ix``, ``Iy`` and ``It`` without a data term
   * - 4 to 6
     - ``ALPHA * SMOOTH``, edge weights of the open edges
   * - 7
     - ``Su``
   * - 7 to 9
     - ``It*It``, the five gradient products and the eight flow products
   * - 10
     - ``s``, gradient products shifted by 8, flow sums in pairs
   * - 11
     - ``Fu``, ``Fv``, leading one of ``s``, table index and shift
   * - 12
     - ``RSQRT`` table
   * - 13 to 15
     - ``EPS * RSQRT``
   * - 16
     - ``wd``
   * - 17 to 19
     - the five weighted products
   * - 20
     - ``Auu``, ``Avv``, ``Auv``, sums for ``b_u`` and ``b_v``
   * - 21
     - saturation of ``b_u`` and ``b_v``
   * - 21 to 23
     - ``Auu * Avv`` and ``Auv * Auv``
   * - 24
     - ``det``
   * - 25
     - leading one of ``det``, table index, ``k``
   * - 26
     - ``RECIP`` table
   * - 27 to 29
     - the three inverse products
   * - 30
     - shift and saturation, the coefficient word on ``ld_coef``

The bilinear terms use ``A * (32 - f) + B * f = 32 * A + (B - A) * f``, so ``top``,
``bot``, ``Ix`` and ``Iw`` take one product each. Zeroing ``Ix``, ``Iy`` and ``It``
where there is no data term does not change a result, because ``wd`` is 0 there, but it
keeps unknown target bytes out of the products in a four-state simulation.

The flow word is not carried down the pipeline. When a pixel enters the output register,
it is the oldest pixel in flight, and we read its flow back from the line buffer, as many
entries behind the consumer as there are pixels in flight (at most 30 of the 32 entries
kept). This saves about 950 flip-flops.

Row cache
---------

The cache holds eight lines of one 128-bit target word each. A line's tag is the word's
SRAM address (window row times 4 plus word column), so a hit needs no other state. Each
pixel in the queue names four words, for ``T00``, ``T01``, ``T10`` and ``T11``. The two
words of a row are the same word unless ``x0 % 16`` is 15.

A fetch pointer walks the queue ahead of the consumer. Each cycle it looks at the first two
unresolved pixels and compares their eight word addresses with the eight tags. The first
word that misses gets a line and a read is issued. A pixel is resolved when each of its
words either hits or is the word being read in this cycle, and the second pixel can only be
resolved together with the first. So the pointer moves up to two pixels a cycle on hits,
and a pixel whose words are all new takes one cycle per word. Pixels without a data term
(outside the image, clamped, sample outside the image) need no word and resolve at once.
Resolved pixels keep their line numbers in the queue, and the consumer goes when the
pointer is past its pixel and all four of its lines hold data. A word read in cycle t is in
its line at the end of cycle t+1 and can be consumed in cycle t+2.

Lines are replaced oldest allocation first, skipping any line that a waiting pixel still
uses. Each line keeps the index of the last resolved pixel that uses it, and it can only
be replaced once the consumer has passed that pixel. The victim is chosen a cycle ahead,
among the lines that the pixels examined in that cycle do not use, and it is given up if
the pixels examined when it is needed use it. This keeps the replacement search off the
path from the tag match to the SRAM address. The words of the two examined pixels are
likewise held in registers, loaded from the queue a cycle ahead. The queue is eight
pixels deep, so the cache fetches up to eight pixels ahead. At block start every line is
invalidated, because the window buffer belongs to a new block.

The queue fills during the 33 cycles in which the line buffer is primed, so the first
pixels' words are in the cache by the time pixel (0, 0) is consumed.

No-stall condition
~~~~~~~~~~~~~~~~~~

The target SRAM gives one word a cycle and a block row is consumed in 32 cycles, so the
cache keeps up as long as a row needs at most 32 words, the queue then soaking up the
uneven demand within the row. We count the words a row needs by word column. Along a row,
``x0`` runs over 33 window columns when ``du/dx`` is 0, which is three word columns, and
in each word column the samples touch two window rows plus one more for every whole pixel
that ``v`` moves. With ``g`` = ``dv/dx`` (pixels of v per pixel of x) and C word columns::

    words per row = 32 |g| + 2 C

For ``du/dx`` = 0, C is 3 and the row needs ``32 |g| + 6`` words, so the cache sustains one
pixel a cycle while ``|dv/dx| <= 26/32 = 0.8125``. Above that it stalls about
``32 |g| - 26`` cycles a row, less the samples that clamp, since a clamped sample needs no
word. The sign of ``g`` does not matter.

A horizontal gradient only changes C. The samples of a row cover ``32 |1 + du/dx|``
columns, and C is that over 16 plus one. Inside the 64-column window this is at most
five word columns, or 10 words a row, so a row with ``dv/dx`` = 0 never stalls, and in
general the condition is ``32 |dv/dx| + 2 C <= 32``. The vertical gradient down a column
(``dv/dy``) and ``du/dy`` only move the start of each row, which the queue covers.

The flow-gradient cases of the unit testbench confirm the bound with the flow-in buffer
ready and ``fin_gnt`` high.

.. list-table:: Stall cycles of one block
   :header-rows: 1

   * - du/dx
     - dv/dx
     - stall cycles
   * - 0
     - 0.25
     - 0
   * - 0
     - -0.5
     - 0
   * - 0
     - 0.8125
     - 0
   * - 0
     - -0.8125
     - 0
   * - 0
     - 0.875
     - 34
   * - 0
     - 1.0
     - 146
   * - 0
     - -1.0
     - 140
   * - 0.875
     - 0
     - 0
   * - -0.906
     - 0
     - 0

A flow that is random from pixel to pixel needs up to four new words a pixel. The
reference model's random blocks with a spread of 20 pixels take about 1.8 cycles a pixel.

Reference and flow-in reads
---------------------------

The reference block and the flow-in buffer have the same layout, four pixels a word at
address ``r * 8 + c / 4``, so one reader serves both. It walks the 256 words in raster
order and reads the flow-in word and the reference word at the same address in the same
cycle, which is a quarter of a word per pixel from each buffer. The line buffer then
supplies every neighbour, the rows above and below included, so no word is read twice.
The reference port is the unit's own and is read only together with a granted flow-in
read.

A word is requested (``fin_req``) when there is room for it in the FIFO and its row is
below ``fin_rows_valid``, and it is read in a cycle in which ``fin_gnt`` is high. Words
that hold no pixel of the image are not read, and rows beyond the image never wait for
``fin_rows_valid``. The four-word FIFO holds 13 to 16 pixels when full, so a run of up to
12 cycles without a grant costs nothing, and the grant must average one cycle in four.

The tail of the line buffer takes pixel p+33 when pixel p is consumed, which lies in row
y+1 (row y+2 at the end of a row). The unit therefore does not stall on the flow-in if
rows 0 and 1 are valid at ``start`` and ``fin_rows_valid`` then stays two rows ahead of
the row being consumed. A row is counted in ``fin_rows_read`` the cycle after its last
word is read, about 45 pixels ahead of the consumer, and from then on the next block's flow
for that row may be written.

Multipliers
-----------

There are 34 multipliers. The 29 with two operands wider than 8 bits take three cycles.
The second operand is cut into four parts, the lower three unsigned and the top one
signed. The first cycle forms the four partial products, the second adds them in pairs
and the third adds the pairs.

.. list-table::
   :header-rows: 1

   * - products
     - operand bits
     - count
     - cycles
   * - ``top`` and ``bot``, ``(T01 - T00) * fx``
     - 9 x 5
     - 2
     - 1
   * - ``Ix``, ``(dbot - dtop) * fy``
     - 10 x 5
     - 1
     - 1
   * - ``Iw``, ``Iy * fy``
     - 15 x 5
     - 1
     - 1
   * - ``ALPHA * SMOOTH``
     - 13 x 10
     - 4
     - 3
   * - ``EPS * RSQRT``
     - 9 x 17
     - 1
     - 3
   * - ``EPS * EPS``, once a block at ``start``
     - 8 x 8
     - 1
     - 1
   * - ``It * It`` and the five gradient products
     - 14 x 14
     - 6
     - 3
   * - ``w_k * (u_k - u)``, ``w_k * (v_k - v)``
     - 13 x 17
     - 8
     - 3
   * - ``wd`` times the five products
     - 14 x 20
     - 5
     - 3
   * - ``Auu * Avv``, ``Auv * Auv``
     - 19 x 19
     - 2
     - 3
   * - ``Avv * r``, ``Auu * r``, ``-Auv * r``
     - 19 x 17
     - 3
     - 3

Clock gate and reset
--------------------

Every register of the unit is behind one ``ofe_clock_gate``, enabled by
``start | busy | done``. The ``done`` term lets the edge after ``done`` clear it and the
load bus. Reset opens the gate through the wrapper, and the control registers, the valid
bits of the pipeline, cache lines and queue, and the load bus reset synchronously. The
line buffer, FIFO, cache lines and arithmetic registers have no reset, since nothing reads
them before they have been written in the block. The unit testbench's four-state run
checks that no unknown value reaches a control output or a valid load word.

Size
----

A trial synthesis of ``ofe_warp`` alone (Yosys 0.69, ``read_slang``, ``synth -flatten``,
the clock-gate cell as a black box) gives 72,026 generic cells, of which 13,908 are
flip-flops: 2,600 in the line buffer, 1,150 in the cache lines and tags, 640 in the FIFO,
550 in the queue and the examined pixels, and most of the rest in the arithmetic pipeline,
its multipliers and delay lines. That is far above the share of the top level that the
first estimate allowed, and the multipliers take most of it.

Timing
------

A trial timing run maps the unit onto the ASAP7 RVT cells at the slow corner with the
project's synthesis settings (Booth products, the ABC speed script at a 962 ps target),
buffers high-fanout nets with OpenROAD, and times it with an ideal clock and no wire
load. Mapped this way the unit is about 84,700 cells and 10,900 um2 before buffering. It
does not meet 962 ps yet.

.. list-table::
   :header-rows: 1

   * - netlist
     - worst slack
     - total negative slack
     - failing endpoints
   * - ``ofe_warp`` with two-cycle multipliers
     - -436 ps
     - -137 ns
     - 793
   * - ``ofe_warp`` as it stands
     - -195 ps
     - -45 ns
     - 551

The third multiplier cycle and the split sums took 240 ps off. What is left is of three
kinds. The first cycle of the wide multipliers (a 19-bit operand times a 5 to 7-bit part)
still takes about 1.1 ns, and needs the second operand cut into more parts or a
carry-save tree written out. In the row cache, the updates of the line stamps, the
examined pixels, the fetch pointer and the queue's line numbers miss by 100 to 185 ps,
because they follow the tag match, the first miss and the resolution in one cycle and
the consumer's ``shift`` comes late. That loop cannot be pipelined like the datapath, so
the next step there is to resolve one pixel a cycle from a registered hit vector. The
sample position stage (``sample_y``) misses by 110 ps and can take a register between
its adder and the window clamp.

Testbench
---------

The unit testbench runs every block case of the reference model three times under
Verilator: with the flow-in present at ``start``, with ``fin_gnt`` low on 30% of cycles,
and with the flow-in arriving while the block runs, its writes taking the port as AXI
writes would. It compares every load word and ``ld_first``, the clamp count,
``fin_rows_read`` and the end of ``busy``, runs three blocks back to back, and checks the
stall count of the flow-gradient cases against the bound above. Each case then runs once
more under Icarus, where four-state values show any register that escapes the reset.
``tests/warp/run.sh`` builds both and runs it all.
