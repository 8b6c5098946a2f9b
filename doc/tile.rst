Solver tile microarchitecture
=============================

The solver tile ``ofe_tile`` holds one 32x32 block. It takes the block's coefficient and
flow words from the load bus, runs ``SWEEPS`` red-black block SOR sweeps on the increments
(du, dv), and returns the refined flow as 256 beats. Its ports and the load and unload
protocols are in *Talkeetna-OFE interface*, section "Solver tile ``ofe_tile``", and every
bit of the update is in *Arithmetic of the warp unit and the solver*, section "Tile: block
SOR". This page explains how the tile gets there.

The RTL is two modules. ``ofe_tile`` has the input and output registers, the control, the
eight banks and the bank schedule, the register windows and the unload datapath.
``ofe_tile_lane`` is the update of one pixel, a plain ten-stage pipeline with no control.
``LANES`` sets the number of lanes: ``LANES/2`` red lanes and as many black ones, so each
colour updates P = ``LANES/2`` pixels a cycle.

Colours and words
-----------------

Pixel (x, y) of the block is red when x+y is even. In each row the 16 pixels of one colour
are numbered k = x/2 from the left, so the red pixels of the block form a stream
i = 16y + k of 512 pixels, and the black ones another. Two neighbouring pixels of a
stream, 2m and 2m+1, share a 64-bit word m (0 to 255), with pixel 2m in bits 31:0 and
pixel 2m+1 in bits 63:32. A pixel's 32 bits are u (or du) in bits 15:0 and v (or dv) in
bits 31:16.

Because every neighbour of a red pixel is black and every neighbour of a black pixel is
red, pixel i of the red stream needs black pixels i-16 (north), i+16 (south), i+p and
i-1+p (east and west), where p = y mod 2. A black pixel j needs red pixels j-16, j+16,
j+1-p (east) and j-p (west). These offsets are what the register windows below are built
on. A neighbour outside the block is forced to zero in the tile, whatever its weight.

Memory map
----------

The coefficient banks are split by colour and by the parity of the pixel in its stream.
The state banks hold four kinds of word, and each word index m appears once in each kind.

.. list-table:: Coefficient banks (``fakeram_256x128``)
   :header-rows: 1

   * - bank
     - contents
     - address
   * - 0
     - red pixels 2m
     - m
   * - 1
     - red pixels 2m+1
     - m
   * - 2
     - black pixels 2m
     - m
   * - 3
     - black pixels 2m+1
     - m

.. list-table:: State banks (``fakeram_256x64``)
   :header-rows: 1

   * - word
     - bank
     - address
   * - red increments, word m
     - m mod 2
     - m/2
   * - black increments, word m
     - 2 + m mod 2
     - m/2
   * - red flow, word m
     - 1 - m mod 2
     - 128 + m/2
   * - black flow, word m
     - 3 - m mod 2
     - 128 + m/2

Load pixel number n = 32y + x maps directly onto this: the word index is m = n/4, the
colour is bit 0 of n xor bit 5, and the pixel parity is bit 1 of n. A group of four
pixels of a row, n = 4m to 4m+3, holds the two pixels of red word m and the two of black
word m. The beat of refined flow for those four pixels therefore needs exactly red and
black increment word m and red and black flow word m, which the map puts into four
different banks, so one beat is read in one cycle.

Load
----

Load words are taken in raster order while the tile is idle (only with ``ld_first``) or
loading. A word with ``ld_first`` starts the block at pixel 0 and samples ``cfg_sweeps``
and ``cfg_omega``. Each coefficient word is written straight into its bank in the cycle
after it arrives. Three flow words of a group of four wait in registers, and with the
fourth the red and black flow words are written to their banks in one cycle. The
increment words are not cleared. The first sweep reads no increments and uses zero
instead, and with ``SWEEPS`` = 0 the unload adds zero increments. After pixel 1023 the
tile starts the sweeps, or goes straight to waiting for the grant when ``SWEEPS`` is 0.

Sweep schedule
--------------

All sweeps run back to back as one continuous stream of groups. Group g holds pixels
P*g to P*g+P-1 of the red stream (and of the black stream) in sweep g/(512/P). A tick
counter starts at 0 in the first cycle after the load, and each activity handles group g
at a fixed tick, set by the offsets below (P = 1 at ``LANES`` = 2, P = 2 at
``LANES`` = 4).

.. list-table:: Tick at which group g is handled
   :header-rows: 1

   * - activity
     - tick
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - black increment word read from its bank
     - E - 2 + g
     - 1 + g
     - 1 + g
   * - black pixels enter the black window
     - E + g
     - 3 + g
     - 3 + g
   * - red increment word read
     - R - 2 + g
     - 17 + g
     - 9 + g
   * - red coefficient read
     - R - 1 + g
     - 18 + g
     - 10 + g
   * - red lanes take their inputs
     - R = E + 16/P
     - 19 + g
     - 11 + g
   * - red results in the red window
     - R + 10 + g
     - 29 + g
     - 21 + g
   * - black lanes take their inputs
     - B = R + 10 + 16/P
     - 45 + g
     - 29 + g
   * - black results
     - B + 10 + g
     - 55 + g
     - 39 + g

The bank reads and writes of a word are made when its first pixel enters or its last
pixel leaves, so at ``LANES`` = 2 they happen on every other tick. Writes are issued from
registers in the cycle after the result is complete, and at ``LANES`` = 2 they wait one
cycle more so that reads fall on odd ticks and writes on even ones. Here is a stretch of
the second sweep at ``LANES`` = 2, with R and B for red and black increment words:

.. list-table:: State banks, ``LANES`` = 2, ticks 572 to 579
   :header-rows: 1

   * - tick
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - 572
     - write R14
     -
     -
     - write B1
   * - 573
     - read R22
     -
     - read B30
     -
   * - 574
     -
     - write R15
     - write B2
     -
   * - 575
     -
     - read R23
     -
     - read B31
   * - 576
     - write R16
     -
     -
     - write B3
   * - 577
     - read R24
     -
     - read B32
     -
   * - 578
     -
     - write R17
     - write B4
     -
   * - 579
     -
     - read R25
     -
     - read B33

At ``LANES`` = 4 every bank is busy every tick. The red read and the red write of one tick
are 13 words apart and the black ones 39, both odd, so they always fall in different banks:

.. list-table:: State banks, ``LANES`` = 4, ticks 316 to 319
   :header-rows: 1

   * - tick
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - 316
     - write R38
     - read R51
     - write B20
     - read B59
   * - 317
     - read R52
     - write R39
     - read B60
     - write B21
   * - 318
     - write R40
     - read R53
     - write B22
     - read B61
   * - 319
     - read R54
     - write R41
     - read B62
     - write B23

Each red lane reads one coefficient bank of its own colour each tick (at ``LANES`` = 2 the
single red lane alternates between banks 0 and 1), so the coefficient banks never see two
requests. An immediate assertion in ``ofe_tile`` checks every cycle that no state bank is
asked for by two requests and that no coefficient read meets a load write.

Register windows
----------------

The black window is a shift register of black pixels, newest at position 0, that moves
P pixels a tick. A black pixel enters 16/P ticks before the red lanes need it as a south
neighbour, so at a red lane's input tick its four neighbours sit at fixed positions:
north at 32+P-1-h, south at P-1-h, east at 16+P-1-h-p and west at 17+P-1-h-p for lane h.
The same pixel stays in the window until the black lane updates it, at position
P*(B-E)+P-1-h (42 at ``LANES`` = 2, 53 and 52 at ``LANES`` = 4), so the black window is 43
or 54 pixels deep. This is how a black word that the red lane reads as a neighbour is kept
for the black lane's own update without a second read.

The red window holds red results for the black lanes, 32+P pixels deep, with the lane
output registers as its first P positions. The black lanes take north at 32+P-1-h, south
at P-1-h, east at 15+P-1-h+p and west at 16+P-1-h+p. Two more registers (none at
``LANES`` = 4) pair black results into words for writing.

Together the two windows hold 76 pixels at ``LANES`` = 2 and 88 at ``LANES`` = 4, a little
over two block rows. The lanes and both windows sit behind one clock gate that is open only
while the tile sweeps.

Why the order is exact
----------------------

Within one colour no pixel depends on another, so the order of pixels inside a colour does
not matter. The result equals a sweep of all red pixels and then all black ones if every
red update of sweep s sees the black values of sweep s-1 and every black update sees the
red values of sweep s.

* A black lane takes its inputs B - R = 10 + 16/P ticks after the red lane took the pixel
  with the same index (26 ticks at ``LANES`` = 2, 18 at ``LANES`` = 4). The latest red
  neighbour it needs, its south neighbour j+16, left the red lane 16/P ticks earlier, so it
  is exactly at the head of the red window. The masks keep north and south within the
  block, so every neighbour used belongs to the same sweep.
* A red lane's black neighbours come from the black words read in its own sweep. In
  sweep s the black lane writes word m at tick 58 + 2m + 512s (``LANES`` = 2), and the read
  for sweep s+1 comes at 513 + 2m + 512s, so the value read is the updated one. At
  ``LANES`` = 4 the write is at 40 + m + 256s and the next read at 257 + m + 256s.
* A red word is written 15 ticks after its read (13 at ``LANES`` = 4) and read again
  512/P ticks after the first read.

Red update pipeline
-------------------

The coefficient word is read in the tick before the lane's input tick and arrives in that
tick, together with the own increment (read one tick earlier and held) and the four
neighbours selected from the window. From the clock edge that reads the coefficient bank
to the edge that loads the result, the update takes ten cycles. The result register is
the head of the red window, so a black lane registers the result one cycle later, eleven
cycles after the read, which uses the whole budget of 11.

.. list-table:: Lane stages
   :header-rows: 1

   * - stage
     - work
   * - read
     - coefficient word out of the bank, neighbours picked from the window and masked
   * - 1
     - registered inputs
   * - 2
     - 32 products of a weight and one nibble of a neighbour's du or dv
   * - 3
     - the eight products w times du or dv, four shifted terms each
   * - 4
     - Bu and Bv, 32 bits
   * - 5
     - 32 products of m_uu, m_uv or m_vv and one nibble of Bu or Bv
   * - 6
     - for each unknown, the sums over the low and the high half of B
   * - 7
     - tu and tv, 33 bits, and beside them tu - du and tv - dv
   * - 8
     - clamp to 18 bits, which picks the difference or a bound minus the old increment
   * - 9
     - omega times the low ten and the high nine bits of the difference
   * - 10
     - add to the old increment, saturate to 16 bits, result

The two matrix products are split by nibbles of one operand, and each nibble product is
written as four shifted rows, so a stage holds at most one short carry-save tree and one
adder. Synthesis would turn a product with a 4-bit operand into a full Booth multiplier,
several times larger. Stage 7
subtracts du << 15 inside the sum, which gives tu - du exactly because the subtrahend has
no bits below the shift. Stage 10 adds the old increment above the shift in the same way,
so the rounding of omega times the difference is unchanged. The black lane is the same
module.

Unload
------

When the last black word of the last sweep has been written, the tile waits for
``ul_ready``. It looks at the grant only once: in the cycle it sees the registered grant
high it starts, and from then on it ignores ``ul_ready``, so a grant that arrives late or
is dropped on the first beat cannot repeat or lose a beat. Beat b (row b/8, pixels 4(b mod
8) to 4(b mod 8)+3) reads the red and black flow and increment words b from the four banks
in one cycle. The four SRAM outputs are sorted into each pixel's flow and increment and
registered, and in the next cycle the beat is formed from them and registered onto
``ul_data``, so the adder does not follow the SRAM's slow clock-to-output. The refined value
u + ((du + 4) >>> 3) is computed as one adder, u + (du >>> 3) with bit 2 of du as
carry-in, and then saturated. When the block is already finished, ``ul_valid`` rises six
cycles after ``ul_ready``, and the 256 beats follow on consecutive cycles. ``tile_idle``
rises in the cycle after the last beat.

Block period
------------

With the grant waiting and no gaps in the load, the unit testbench measures from the first
load word to the last beat:

.. list-table::
   :header-rows: 1

   * - phase
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - load
     - 1,024
     - 1,024
   * - ten sweeps
     - 5,120
     - 2,560
   * - pipeline fill and drain, grant, unload latency
     - 62
     - 45
   * - unload
     - 256
     - 256
   * - block period
     - 6,462
     - 3,885

Each further sweep adds 512 cycles at ``LANES`` = 2 and 256 at ``LANES`` = 4.

Reset and test
--------------

The tile registers ``rst_n`` once more and uses that copy as its reset, except with
``test_mode`` high, when ``rst_n`` is used directly so that scan controls every register.
The lanes and windows have no reset, because the schedule never uses a value it has not
written. ``scan_out`` is tied low until the chains are stitched.

Unit test
---------

The testbench in ``tests/tile`` loads a case (``coef.hex``, ``flow.hex``, the two
configuration words and the expected 256 beats), then runs the block twice: once with the
grant raised during the load and dropped a cycle after the first beat, and once with gaps in
the load and a grant raised long after the block is ready and dropped on the first beat.
Each run must give exactly 256 consecutive beats equal to the expected ones. ``make`` runs
every case in ``tests/cases/tile`` at both ``LANES`` values, ``make lint`` runs Verilator's
lint and ``make synth`` a generic Yosys synthesis.
