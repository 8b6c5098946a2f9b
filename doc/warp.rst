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
     - three-cycle signed multiplier, Booth rows and carry-save adders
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
     - taken from entry p+9. First ``sx`` and ``sy``, then the window clamp, the image
       check, ``x0``, ``fx``, ``y0``, ``fy`` and the four word addresses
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
     - ``Iy``, the terms of ``Iw`` reduced to two rows
   * - 5
     - ``Iw``
   * - 6
     - ``It``, zeroing of ``Ix``, ``Iy`` and ``It`` without a data term
   * - 4 to 6
     - ``ALPHA * SMOOTH`` of the east, north and south edges, edge weights of the open
       edges
   * - 7 to 9
     - ``It*It`` and the eight flow products
   * - 8
     - ``Su``
   * - 10
     - ``s``, low halves of the flow sums
   * - 11
     - ``Fu``, ``Fv``, leading one of ``s``, table index and shift
   * - 12
     - ``RSQRT`` table
   * - 13 to 15
     - ``EPS * RSQRT``, the five gradient products
   * - 16
     - ``wd``, gradient products shifted by 8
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
``bot`` and ``Ix`` take one product each. Their factor has five bits, and we write each
product as a sum of shifted terms, which maps to one carry-save tree and one adder
instead of a multiplier followed by an adder. ``Iw`` keeps the form
``top * (32 - fy) + bot * fy``: stage 4 takes its eleven terms through five carry-save
levels, and stage 5 adds the last two rows. Zeroing ``Ix``, ``Iy`` and ``It``
where there is no data term does not change a result, because ``wd`` is 0 there, but it
keeps unknown target bytes out of the products in a four-state simulation.

The west edge of a pixel is the east edge of the pixel before it, which entered the
pipeline earlier, so the west weight is not computed again. Stage 6 keeps the last east
weight of a valid pixel, and the output stage does the same, so only three weights go
down the 22-stage delay line. Where the west edge is closed, the edge before it is closed
as well and its weight is 0. The five gradient products are only needed with ``wd``, so
we delay ``Ix``, ``Iy`` and ``It`` by six stages and form the products at stages 13 to
15, which keeps 42 bits in the delay line instead of 96.

The first sample position stage has a single adder in front of its registers. A register
loaded on each shift holds the tap pixel's flow plus the block's sample base, and the tap
and the line buffer tail keep their own pixel counters rather than adding to the
consumer's. The image check compares ``sx`` and ``sy`` with bounds worked out at
``start``, so it sits in the second stage beside the window clamp.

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
resolved together with the first. Since the read takes the first missing word, that is the
case when all missing words up to the pixel's last are the same word. We compare the
missing words pairwise, which keeps the search for the first miss off the resolution. So
the pointer moves up to two pixels a cycle on hits, and a pixel whose words are all new
takes one cycle per word. Pixels without a data term (outside the image, clamped, sample
outside the image) need no word and resolve at once. The line numbers of the two examined
pixels are written into the queue every cycle, whether they resolve or not. A pixel is
examined until it resolves, so the last write is the one it keeps. The consumer goes when
the pointer is past its pixel and all four of its lines hold data. A word read in cycle t
is in its line at the end of cycle t+1 and can be consumed in cycle t+2.

Lines are replaced oldest allocation first, skipping any line that a waiting pixel still
uses. Each line keeps as its stamp the index of the last examined pixel that uses it, and
it can only be replaced once the consumer has passed that pixel. The stamp is written in
every cycle in which an examined pixel uses the line, so it does not wait for the
resolution either. It never falls below the index of a resolved pixel, because the
examined pixels come after all of them. The victim is chosen a cycle ahead,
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
     - 33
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

There are 34 products. The 28 with two operands wider than 8 bits go through
``ofe_warp_mult`` and take three cycles. The first cycle forms the radix-4 Booth rows of
the product and takes them through carry-save adders down to three rows. The second
reduces those to two rows and adds their low halves, and the third adds the high halves
with the carry. Every row is kept at the full product width, so the carry-save sums wrap
exactly as the product does. The one-cycle products with a factor of five or six bits are
sums of shifted terms.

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
   * - ``Iw``, ``top * (32 - fy)`` and ``bot * fy`` in carry-save form
     - 14 x 6, 14 x 5
     - 2
     - 1
   * - ``ALPHA * SMOOTH``, east, north and south edges
     - 13 x 10
     - 3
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

The flow sums ``Fu`` and ``Fv`` take their four products through two carry-save levels
and add the low halves in stage 10 and the high halves in stage 11, so neither stage has
an adder wider than 17 bits.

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

We measure the size of ``ofe_warp`` alone in two ways. The generic count comes from Yosys
0.69 with ``read_slang`` and ``synth -flatten``, the clock-gate cell as a black box. The
mapped count comes from the trial timing run below, after ABC and before buffering.

.. list-table::
   :header-rows: 1

   * - netlist
     - generic cells
     - mapped cells
     - flip-flops
     - mapped area
   * - with three-cycle multipliers split on the second operand
     - 72,026
     - 84,705
     - 13,908
     - 10,945 um2
   * - as it stands
     - 70,846
     - 78,335
     - 13,172
     - 10,235 um2

Of the flip-flops, 2,600 are in the line buffer, 1,150 in the cache lines and tags, 640 in
the FIFO and about 550 in the queue and the examined pixels. Most of the rest are in the
arithmetic pipeline, its multipliers and delay lines. The carry-save multipliers took
about 4,400 mapped cells off. The reused west weight saves a multiplier and 12 bits of the
22-stage delay line, and the late gradient products save about 330 flip-flops. The unit is
still far above the share of the top level that the first estimate allowed.

Timing
------

A trial timing run maps the unit onto the ASAP7 RVT cells at the slow corner (Yosys with
``synth -flatten -booth``, the ABC speed script at 962 ps), buffers high-fanout nets with
OpenROAD ``repair_design``, and times it with an ideal clock and no wire load. SRAM data
arrive 268 ps into the cycle and outputs leave 50 ps before its end. The second set of
rows gives ABC the driving cell and load of the project's synthesis script as well. The
unit does not meet 962 ps yet.

.. list-table::
   :header-rows: 1

   * - netlist
     - worst slack
     - total negative slack
     - failing endpoints
   * - with two-cycle multipliers
     - -436 ps
     - -137 ns
     - 793
   * - with three-cycle multipliers split on the second operand
     - -195 ps
     - -45 ns
     - 551
   * - carry-save multipliers
     - -168 ps
     - -10.3 ns
     - 220
   * - and the sample position, cache and ``Iw`` changes
     - -72 ps
     - -4.3 ns
     - 125
   * - as it stands
     - -98 ps
     - -4.3 ns
     - 133
   * - split multipliers, with driving cell and load
     - -234 ps
     - -70 ns
     - 694
   * - as it stands, with driving cell and load
     - -120 ps
     - -8.3 ns
     - 165

The worst slack no longer follows one structure. The ABC speed script maps for delay and
then recovers area on every path that is shorter than the longest one, which in its own
delay model was 1,232 ps before and is 1,038 ps now. The flip-flop's clock-to-output
time, its setup time and the buffers that OpenROAD adds then leave many of the relaxed
paths near -100 ps. A run is repeatable, but which paths these are changes with every
change to the RTL. For example, the low half of a flow sum, a 16-bit adder behind two
carry-save levels, met before the last two changes and misses by 98 ps after them.

Mapped alone in the same way, the row cache meets 962 ps with 75 ps to spare, and the
linearization pipeline misses by 64 ps on 12 endpoints, all of them adders that ABC left
as a ripple of majority gates (``s``, a flow sum, the right-hand sides and the weight
sum). In the whole unit both miss by more, because area recovery works up to the unit's
longest path. The row cache's resolution fails in every version of the whole unit. Its tag
match and the check of the missing words take about 490 ps after the flip-flop and its
buffers, and the select of the next examined pixels fans out to about 70 flip-flops, which
takes another 300 ps.

We have not yet found the path that sets the 1,038 ps. Mapped without the cache and the
pipeline, the rest of the unit alone reaches 958 ps in ABC's model, and we suspect
``shift``, which enables the 2,600 flip-flops of the line buffer and which OpenROAD
buffers without trouble. The next steps are to find that path, to resolve the cache from a
hit vector registered a cycle ahead for the candidates of the next examined pixels, and to
split the remaining adders wider than about 24 bits as we split the flow sums.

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
