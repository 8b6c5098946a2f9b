Warp unit
=========

The warp unit ``ofe_warp`` turns one block into 1,024 load words, one pixel a cycle in
raster order. It streams the block's flow and reference pixels into a line buffer, works
out each pixel's sample position a few pixels ahead of time, fetches the target words that
the sample needs into a small row cache, and hands the pixel, its 2x2 target patch and its
four neighbours to a 18-stage arithmetic pipeline that drives the load bus. The arithmetic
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
     - sum of products and an addend, reduced to two carry-save rows
   * - ``ofe_warp_delay``
     - delay line for values that wait for a product

Block timing
------------

``start`` loads the block constants and clears the unit. With the flow-in present and no
cache miss, a block runs as below. Every stall cycle moves the later events by one cycle,
so ``done`` always comes 1,078 cycles plus the number of stall cycles after ``start``.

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
   * - 54
     - first load word, ``ld_first``
   * - 1,077
     - last load word
   * - 1,078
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
     - 18 cycles
     - stages below

.. list-table:: Arithmetic pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - registered inputs, ``SMOOTH`` table of the east, north and south edges
   * - 2
     - ``top``, ``bot``, differences in the patch, flow differences to the open
       neighbours, ``ALPHA * SMOOTH`` and the edge weights
   * - 3
     - ``Ix``, ``Iy``, ``It`` and their zeroing without a data term, ``Fu`` and ``Fv``
       in carry-save form, ``Su``
   * - 4
     - ``s``, ``Fu >>> 4`` and ``Fv >>> 4`` clamped to 19 bits
   * - 5
     - leading one of ``s``, ``RSQRT`` table and shift
   * - 6
     - ``EPS * RSQRT`` in carry-save form
   * - 7
     - ``EPS * RSQRT``
   * - 8
     - ``wd``, the five gradient products in carry-save form
   * - 9
     - the five gradient products, shifted by 8
   * - 10
     - ``Auu``, ``Avv``, ``Auv``, ``Bxt``, ``Byt`` in carry-save form
   * - 11
     - ``Auu``, ``Avv``, ``Auv``, ``Bxt``, ``Byt``
   * - 12
     - ``det`` in carry-save form, ``b_u`` and ``b_v`` saturated
   * - 13
     - ``det``
   * - 14
     - leading one of ``det``, table index, ``k``, the sign test
   * - 15
     - ``RECIP`` table
   * - 16
     - the three inverse products in carry-save form
   * - 17
     - the three inverse products
   * - 18
     - shift and saturation, the coefficient word on ``ld_coef``

A product takes one stage where its tree and adder fit in the cycle with margin, and
otherwise two, the first ending in two carry-save rows. A register keeps only the bits
that the numerics use. The bilinear terms use
``A * (32 - f) + B * f = 32 * A + (B - A) * f``, so ``top``, ``bot`` and ``Ix`` take one
product each. Their factor has five bits, and we write each product as a sum of shifted
terms, which maps to one carry-save tree and one adder. ``Iw`` itself is never formed.
Since ``1024 * R`` is a multiple of 32, ``It`` equals
``(top * (32 - fy) + bot * fy - 1024 * R) >>> 5``, which stage 3 takes through one tree
of twelve rows and one adder. Zeroing ``Ix``, ``Iy`` and ``It`` where there is no data
term does not change a result, because ``wd`` is 0 there, but it keeps unknown target
bytes out of the products in a four-state simulation.

Several sums are folded into the trees of their products in the same way. ``Auu`` is
``(wd * qxx + (Su << 14)) >> 14``, which has the floor of ``Axx + Su``, and ``s`` takes
``EPS * EPS << 10`` as an addend. A negated product has all its partial products
inverted, with their offset in the tree's constant row, so ``det`` is one tree of
``Auu * Avv`` and the negated square of ``Auv``, and ``m_uv`` is ``-Auv * r`` at the cost
of ``m_uu``. Stages 9 and 11 drop the low 8 and 14 bits of their sums, so stages 8 and 10
register the two rows from those bits up together with the carry out of the bits below,
and the adders after them are 17 to 19 bits wide. ``Fu >>> 4`` is clamped to 19 bits
before it waits for ``Bxt``.
Because ``|2 * Bxt|`` is at most 130,050, below 2^17, a clamped value saturates ``b_u``
exactly as the full one does. The same holds for ``Fv``.

The west edge of a pixel is the east edge of the pixel before it, which entered the
pipeline earlier, so the west weight is not computed again. Stage 2 keeps the last east
weight of a valid pixel, and the output stage does the same, so only three weights go
down the 15-stage delay line. Where the west edge is closed, the edge before it is closed
as well and its weight is 0. The five gradient products are only needed with ``wd``, so
we delay ``Ix``, ``Iy`` and ``It`` by four stages and form the products in stages 8
and 9,
which keeps 42 bits in the delay line instead of 93. ``wd`` drives five products. The
two diagonal ones take a second copy of it without the data mask, which they do not need
since their gradient products are 0 there, and the copy halves the fanout of each bit.

The library's flip-flops have an inverted output only, so a register loaded from another
register needs an inverter between them, one cell for each bit of a shift register. The
delay lines, the line buffer and the queue's pixel fields therefore store every other
entry inverted, and each QN drives the next D directly. In the line buffer the entries an
odd distance from the tail hold the inverted pixel, and the taps read it back through
``pixel[]``. This saves about 3,900 cells (run record "Warp unit size at unchanged
outputs"). The queue's word addresses are the exception, because synthesis merges their
repeated fields and the top's sign-off lists those flops by name.

The delay lines carry these values.

.. list-table::
   :header-rows: 1

   * - values
     - bits
     - stages
   * - east, north and south weights
     - 36
     - 15
   * - ``Ix``, ``Iy``, ``It`` and the data bit
     - 43
     - 4
   * - ``Fu``, ``Fv`` after the clamp
     - 38
     - 7
   * - ``Su``
     - 14
     - 6
   * - ``Auu``, ``Avv``, ``Auv``
     - 51
     - 4
   * - ``b_u``, ``b_v``
     - 32
     - 5
   * - ``k`` and the sign test, the shift of ``wd``
     - 7, 4
     - 3, 2

The first sample position stage has a single adder in front of its registers. A register
loaded on each shift holds the tap pixel's flow plus the block's sample base, and the tap
and the line buffer tail keep their own pixel counters rather than adding to the
consumer's. The image check compares ``sx`` and ``sy`` with bounds worked out at
``start``, so it sits in the second stage beside the window clamp.

The flow word is not carried down the pipeline. When a pixel enters the output register,
it is the oldest pixel in flight, and we read its flow back from the line buffer, as many
entries behind the consumer as there are pixels in flight (at most 17 of the 32 entries
kept). This saves about 500 flip-flops.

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
resolution either. A pixel uses the line being allocated when one of its words is the word
read in that cycle, so when both examined pixels need that word, the line takes the second
pixel's index. It never falls below the index of a resolved pixel, because the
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

There are 34 products. The 28 with two operands wider than 8 bits and ``EPS * EPS`` go
through ``ofe_warp_mult``, which adds one or more products and an addend in one tree and
leaves two carry-save rows. The partial products are a plain AND array, one row for each
bit of the second operand. A signed operand's top bit has negative weight, and so has
every bit of a negated term, so those partial products are inverted and one constant row
makes up the difference. Each term has its own signs. The rows go through 3:2 carry-save
levels, and the stage that takes the product adds the two rows, or registers them for the
next stage to add. In the flow's synthesis the AND array maps to fewer cells than the
Booth multipliers of ``synth -booth``, for example 1,263 against 1,939 cells for a
12 x 17-bit product with its registers (run record "Warp unit area"). Radix-4 Booth rows
written into the tree came to 4,513 against 4,691 cells for the four products of ``Fu``,
too few to pay for a new form in the unit's worst stage. The products with a factor of
five or six bits are sums of shifted terms as before.

The squares ``It * It``, ``Ix * Ix``, ``Iy * Iy``, ``Auv * Auv`` and ``EPS * EPS`` use
half the array. In ``a * a`` each cross bit ``a_i a_j`` (i < j) appears twice, so it goes
in once at place i + j + 1, and the diagonal bit ``a_i a_i`` is ``a_i`` at place 2i. A
14-bit square then takes 105 partial-product bits instead of 196, and a 17-bit one 153
instead of 289.

.. list-table::
   :header-rows: 1

   * - products
     - operand bits
     - count
     - stages
   * - ``top`` and ``bot``, ``(T01 - T00) * fx``
     - 9 x 5
     - 2
     - 2
   * - ``Ix``, ``(dbot - dtop) * fy``
     - 10 x 5
     - 1
     - 3
   * - ``It``, ``top * (32 - fy)`` and ``bot * fy`` in one tree
     - 14 x 6, 14 x 5
     - 2
     - 3
   * - ``ALPHA * SMOOTH``, east, north and south edges
     - 12 x 9
     - 3
     - 2
   * - ``w_k * (u_k - u)``, four in each of two trees
     - 17 x 12
     - 8
     - 3, added in 4
   * - ``It * It`` with ``EPS * EPS << 10``
     - 14, square
     - 1
     - 4
   * - ``EPS * RSQRT``
     - 16 x 8
     - 1
     - 6 and 7
   * - ``EPS * EPS``, once a block at ``start``
     - 8, square
     - 1
     - 1
   * - the five gradient products
     - 14 x 14, two of them squares
     - 5
     - 8 and 9
   * - ``wd`` times the five products
     - 18 or 19 x 13
     - 5
     - 10 and 11
   * - ``Auu * Avv``, ``-Auv * Auv`` in one tree
     - 17 x 17, 17 square
     - 2
     - 12 and 13
   * - ``Avv * r``, ``Auu * r``, ``-Auv * r``
     - 17 x 16
     - 3
     - 16 and 17

Clock gate and reset
--------------------

Every register of the unit is behind one ``ofe_clock_gate``, enabled by
``start | busy | done``. The ``done`` term lets the edge after ``done`` clear it and the
load bus. Registers that load from a single source under one condition sit behind a
second gate of their own instead of a load multiplexer, which saves one cell a bit.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - ``u_shift_gate``
     - ``shift``
     - line buffer, sample position registers, the queue's pixel fields
   * - ``g_fifo[i].u_clock_gate``
     - ``read_pending`` and ``fifo_write == i``
     - FIFO entry i
   * - ``u_cache.g_line[i].u_clock_gate``
     - ``fill_pending`` and ``fill_slot == i``
     - word of cache line i

These gates take the unit's gated clock as their input. Reset opens every gate through
the wrapper, and the control registers, the valid
bits of the pipeline, cache lines and queue, and the load bus reset synchronously. The
line buffer, FIFO, cache lines and arithmetic registers have no reset, since nothing reads
them before they have been written in the block. The unit testbench's four-state run
checks that no unknown value reaches a control output or a valid load word.

Size
----

We measure ``ofe_warp`` alone with the flow's synthesis script at 962 ps, the unit as
its own top level with no black boxes, and time the netlist in OpenSTA at the SS corner
with an ideal clock and no wires, 29 ps of setup uncertainty and 5% derates. The run
records "Warp unit area" and "Warp unit size at unchanged outputs" have the steps between
the rows below.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flip-flops
     - cell area
     - worst register-to-register slack
   * - three-cycle Booth multipliers, 30 arithmetic stages
     - 85,132
     - 13,196
     - 11,181 um2
     - +237 ps
   * - AND-array products, 18 arithmetic stages
     - 64,428
     - 8,646
     - 8,420 um2
     - +150 ps
   * - as it stands, with squares, shift registers of alternate polarity and the carries
       of dropped bits
     - 58,533
     - 8,619
     - 7,997 um2
     - +170 ps (+176 ps just before)

Of the flip-flops, 2,600 are in the line buffer, 1,586 in the row cache (1,024 of them in
its lines), 640 in the FIFO and 3,343 in the arithmetic pipeline, of which 1,343 are in
the delay lines. The products and their adders take 57% of the cells, the line buffer
7%, and the four byte selects of the 2x2 patch from the cache lines 8%.

Timing
------

ABC maps for delay and then recovers area on every path shorter than the longest one in
its own delay model, so the slack of most register paths follows the unit's deepest
stage. With every product formed and added in one stage, that stage was 1,540 ps in
ABC's model and the unit missed by 36 ps. The stages that still held a tree of more than
about twelve rows and an adder of 30 bits or more were then cut after the tree, which
brought ABC's longest path to 1,141 ps and the worst register-to-register slack to
+150 ps, in the flow products of stage 3. The row cache's worst path, the resolution of
the examined pixels, has +185 ps, and the clock-gate enables more than +250 ps.

``EPS * RSQRT`` was first formed and added in stage 7 from a registered table value, and
after global routing at the top it was the unit's worst path (-103 ps, 26 cells deep). Its
tree now ends in two carry-save rows in stage 6, and stage 7 only adds them. The table
read moved into stage 5 behind the leading-one search. Yosys turns the table into a ROM
and folds registers on its index into a registered output, so a table read from registered
index bits in stage 6 would come out of synthesis in stage 5 all the same, under other
register names. At the top's floorplan (ideal clocks, no wires) the three stages changed
as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - before
     - after
   * - 5, leading one (and now the table)
     - +151.7 ps
     - +145.8 ps
   * - 6, table (now the tree)
     - +433.9 ps
     - +293.2 ps
   * - 7, tree and adder (now the adder)
     - +90.5 ps
     - +303.9 ps

The flow products of stage 3 went from +87.1 ps to +138.5 ps with no change of their own,
which fits ABC mapping every path against the new, shorter longest one. The unit
keeps its latency of 18 cycles, and the top's synthesis has 33 more flip-flops and 109
more cells (87,924 against 87,815).

The timing run puts inputs and outputs at 40% of the period. Its worst path is then
``block_y`` to the image bounds loaded at ``start`` (-171 ps), which at the top starts at
the scheduler's register rather than 385 ps into the cycle, and the feedthrough from
``fin_rows_valid`` and ``fin_gnt`` to ``ref_ce`` and ``fin_req``, as before.

Testbench
---------

The unit testbench runs every block case of the reference model three times under
Verilator: with the flow-in present at ``start``, with ``fin_gnt`` low on 30% of cycles,
and with the flow-in arriving while the block runs, its writes taking the port as AXI
writes would. It compares every load word and ``ld_first``, the clamp count,
``fin_rows_read`` and the end of ``busy``, runs three blocks back to back, and checks the
stall count of the flow-gradient cases against the bound above. Four random-flow blocks
(flat reference, random target, flow drawn within 3 to 9 pixels at every pixel) run back to
back with ``fin_gnt`` held low for 30 cycles at a time, so that the flow-in FIFO runs empty
and the consumer waits while the row cache still chooses victims. Each case then runs once
more under Icarus, where four-state values show any register that escapes the reset.
``tests/warp/run.sh`` builds both and runs it all.
