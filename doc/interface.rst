Talkeetna-OFE interface
=======================

This page specifies what is seen at the ports and registers of ``ofe_top`` and of its
hardened solver tile ``ofe_tile``. The testbench is written from it. Internal structure is in
the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1,039.5 MHz (962 ps)
   * - ``rst_n``
     - in
     - core reset, active low. Asserted asynchronously, released on a ``clk`` edge. It is also
       the reset of the AXI4 interface: the interconnect's port must be reset with it.
   * - ``hclk``
     - in
     - fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset (AHB-Lite HRESETn), active low, released on an ``hclk`` edge

``clk`` and ``hclk`` may run at any frequencies up to the rated ones. Bounds given in
cycles of one clock hold at the rated frequencies.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 4 ``hclk`` cycles.
The ``clk`` count covers the two-stage reset pipeline at the top, the register that each
tile puts on its own ``rst_n`` input, the clock-gate latch that must open to pass the reset
edge and the first reset edge itself, with margin for the re-registered tile load bus. The
``hclk`` count covers the two-stage synchronizer that carries the core reset into the
``hclk`` domain and the clearing of the start handshake there.

``hresetn`` must stay low for at least 4 ``hclk`` cycles and at least 8 ``clk`` cycles, for
the same reasons in the other direction.

Both resets may be asserted together, in any order and at any time. A reset that is shorter
than its minimum is not supported.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low, ``hresetn`` high
     - The pass in progress is abandoned. Every core register, every tile and the AXI4
       master return to their reset state. No AXI4 transaction outlives the reset: the
       master drives every VALID and READY low while ``rst_n`` is low, and the
       interconnect resets its port with the same signal. Flow already written stays in
       memory; a block whose write burst was cut is partly written. In the ``hclk`` domain
       ``STATUS.CORE_RESET`` reads 1 from two or three ``hclk`` edges after ``rst_n`` falls
       until two or three ``hclk`` edges after it rises, ``STATUS.BUSY`` falls within four
       ``hclk`` edges, the abandoned pass raises no done interrupt, and a write of
       ``CTRL.START`` gets an ERROR response. A pass whose last write response came before
       ``rst_n`` fell may still raise DONE, with its own ERROR, AXI_ERROR, STALL_COUNT and
       CLAMP_COUNT. Register contents are kept.
   * - ``hresetn`` low, ``rst_n`` high
     - Every ``hclk`` register returns to its reset value and ``irq`` falls. A pass in
       progress in the core is not stopped; it runs to its end and writes its flow. Its done
       event is dropped if its last write response comes while ``hresetn`` is low, may be
       dropped if it comes in the first ``hclk`` cycle after ``hresetn`` rises, and is
       raised if it comes later. ``STATUS.BUSY`` shows the core's state again once
       ``hresetn`` is high. The pass configuration that the core holds is not disturbed.

No port accepts a transfer while the logic behind it is in reset. From the first ``hclk``
edge with ``hresetn`` low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, and a transfer in the first cycle after
``hresetn`` rises is accepted normally. With ``rst_n`` low the AXI4 master drives
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and
``m_axi_rready`` low.

Top-level ports
---------------

Scan and test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - held at 1 in test. It bypasses the reset pipelines, so that ``rst_n`` and
       ``hresetn`` control every register directly during scan.
   * - ``scan_in[20:0]``
     - in
     - chain inputs: 0 to 15 the tiles' (tile k owns 4k to 4k+3), 16 to 19 the core chains,
       20 the fabric chain
   * - ``scan_out[20:0]``
     - out
     - chain outputs, same numbering. The RTL ties them low, and the stitched netlist drives
       them from the last flop of each chain, so they carry no meaning outside shift.

In functional operation ``scan_en`` and ``test_mode`` are 0.

Interrupt
~~~~~~~~~

``irq`` is a level output in the ``hclk`` domain, driven from a register. It is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero.

AXI4 master
-----------

The master has 128-bit data, 32-bit byte addresses and 4-bit IDs. All signals are in the
``clk`` domain.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``m_axi_awid[3:0]``, ``m_axi_awaddr[31:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``, ``m_axi_awlock``,
       ``m_axi_awcache[3:0]``, ``m_axi_awprot[2:0]``, ``m_axi_awvalid``, ``m_axi_awready``
   * - write data
     - ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``, ``m_axi_wlast``, ``m_axi_wvalid``,
       ``m_axi_wready``
   * - write response
     - ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``, ``m_axi_bvalid``, ``m_axi_bready``
   * - read address
     - ``m_axi_arid[3:0]``, ``m_axi_araddr[31:0]``, ``m_axi_arlen[7:0]``,
       ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``, ``m_axi_arlock``,
       ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``, ``m_axi_arvalid``, ``m_axi_arready``
   * - read data
     - ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``,
       ``m_axi_rvalid``, ``m_axi_rready``

Every burst is INCR with 16-byte beats (``AxSIZE`` = 4, ``AxBURST`` = 1), 1 to 16 beats
long, and never crosses a 4 KB boundary. ``AxLOCK`` = 0, ``AxCACHE`` = 4'b0011 and
``AxPROT`` = 3'b000. Every address is a multiple of 16. All reads use ``ARID`` = 0 and all
writes ``AWID`` = 0, so responses return in order. ``m_axi_rready`` and ``m_axi_bready`` are
1 whenever ``rst_n`` is high: the master never holds back read data or write responses.
Read addresses are issued only when the buffer space for their data is free. At most 32
read bursts and 16 write bursts are outstanding. A write burst's data may be sent before,
with or after its address. An ``RRESP`` or ``BRESP`` other than OKAY sets
``STATUS.AXI_ERROR`` and ``IRQ_STATUS.ERROR`` at the end of the pass; the data is used as
returned and the pass continues.

Memory layout
~~~~~~~~~~~~~

Images hold one 8-bit pixel per byte. Pixel (X, Y) of the reference image lies at
``REF_BASE + Y * IMG_STRIDE + X``, and of the target image at
``TGT_BASE + Y * IMG_STRIDE + X``. A flow field holds one 32-bit word per pixel, u in bits
15:0 and v in bits 31:16, both signed with 5 fraction bits. Pixel (X, Y) lies at
``FLOW_IN_BASE + Y * FLOW_STRIDE + 4 * X`` (or ``FLOW_OUT_BASE``). A 16-byte beat therefore
holds 16 image pixels or four flow pixels, lowest address in the lowest byte lane.

The image is W pixels wide and H high (``IMG_SIZE``). A row of an image occupies
``ceil(W / 16)`` beats and a row of a flow field ``ceil(W / 4)`` beats. Bytes beyond the
last pixel of such a beat are padding and are read but never used.

Reads
~~~~~

The master reads only beats that hold at least one pixel of the image: rows 0 to H-1, and
in each row the beats named above. For each block, in this order:

.. list-table::
   :header-rows: 1

   * - read
     - beats
     - description
   * - centre flow
     - 1
     - the flow-in beat holding pixel (min(BX+16, W-1), min(BY+16, H-1)), where (BX, BY)
       is the block's upper left pixel
   * - reference block
     - up to 64
     - rows BY to BY+31, beats covering columns BX to BX+31, two a row; rows and beats
       outside the image are not read
   * - target window
     - up to 320
     - the 64x64 window whose upper left pixel is (OX, OY) = (BX-16+SU, BY-16+SV), where
       (SU, SV) is the centre shift. Each window row Y' = clamp(OY+r, 0, H-1) is read as
       the beats that cover columns clamp(OX, 0, W-1) to clamp(OX+63, 0, W-1), at most
       five. Window pixel (c, r) takes the value of image pixel
       (clamp(OX+c, 0, W-1), clamp(OY+r, 0, H-1)). A row of the window that clamps to an
       image row already read for this window is read again.
   * - flow in
     - up to 256
     - rows BY to BY+31, eight beats a row covering columns BX to BX+31; rows and beats
       outside the image are not read. Pixels outside the image take flow 0.

The centre shift rounds the centre pixel's flow to whole pixels:
``SU = (u + 16) >>> 5`` and ``SV = (v + 16) >>> 5`` (arithmetic shifts).

The reads of block n+1 are issued while block n is being warped. The flow-in read of a row
of block n+1 is issued only after the warp unit has read that row of block n, since both
share one buffer. The order of reads between different blocks is otherwise free.

Writes
~~~~~~

Each finished block is written to the flow-out field, rows BY to BY+31 in order, each row
as one burst of up to eight beats covering columns BX to BX+31 (two bursts where the row
crosses a 4 KB boundary). Rows at or below H are not written, beats that hold no pixel of
the image are not sent, and in the last beat of a row ``WSTRB`` is 0 for pixels at column
W and beyond. Within a block, rows are written in ascending order. Blocks are written in the
order in which their tiles finish, which is the order in which they were loaded.

A write to the flow-out field never touches a pixel outside the image. If the flow-in and
flow-out fields overlap, the flow read for a later block may or may not see the write of
an earlier one; software must use separate fields.

Pass order
~~~~~~~~~~

Each block goes to a tile that is idle when the block's warp starts, the lowest-numbered
one if several are. With the tiles busy, blocks therefore go round the four tiles in turn,
and blocks n and n+4 share a tile. The block period of a tile in steady state is seen at
the port as the time from the first write beat of block n to that of block n+4.

A pass visits the blocks in raster order: BX = 0, 32, ... for BY = 0, then BY = 32, and so
on. There are ``ceil(W/32) * ceil(H/32)`` blocks. The pass ends when the last block's last
write response has been received.

AHB-Lite slave
--------------

The slave is in the ``hclk`` domain and has zero wait states for every OKAY transfer.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[31:0]``
     - in
     - address; bits 7:2 select the register, the others are ignored
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ, SEQ; NONSEQ and SEQ are transfers
   * - ``ahb_hwrite``
     - in
     - 1 for write
   * - ``ahb_hsize[2:0]``
     - in
     - must be 3'b010 (word); other sizes get ERROR
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the bus's HREADY; an address phase is taken when ``ahb_hsel`` and ``ahb_hready`` are
       1 and ``ahb_htrans`` is NONSEQ or SEQ
   * - ``ahb_hreadyout``
     - out
     - 0 only in the first cycle of an ERROR response
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, in the data phase
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR (two cycles: ``ahb_hreadyout`` 0 then 1)

A transfer gets ERROR when its size is not a word, or when it writes ``CTRL`` while
``STATUS.CORE_RESET`` or ``STATUS.BUSY`` is 1, whatever the data. The decision rests on
the address phase and on ``STATUS`` as it reads in the transfer's data phase, so the write
data never reaches ``ahb_hresp`` within a cycle. An erroneous write changes nothing. Reads of unmapped addresses return 0 and writes to them are ignored, both
with OKAY.

Registers
~~~~~~~~~

RW fields hold what was written. RO fields ignore writes. W1C bits clear where 1 is
written. Reset values apply at ``hresetn``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x4F46_4501
     - block identity and version
   * - 0x04
     - ``CTRL``
     - 0
     - W
     - 0
     - ``START``: 1 starts a pass with the present configuration. Reads 0.
   * - 0x08
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``BUSY``: a pass is running in the core
   * -
     -
     - 1
     - RO
     - 0
     - ``CORE_RESET``: the core is in reset
   * -
     -
     - 2
     - RO
     - 0
     - ``AXI_ERROR``: the last finished pass saw an error response
   * - 0x0C
     - ``IRQ_ENABLE``
     - 1:0
     - RW
     - 0
     - bit 0 enables ``DONE``, bit 1 ``ERROR``
   * - 0x10
     - ``IRQ_STATUS``
     - 1:0
     - W1C
     - 0
     - bit 0 ``DONE``: a pass finished; bit 1 ``ERROR``: it saw an error response
   * - 0x14
     - ``IMG_SIZE``
     - 11:0, 27:16
     - RW
     - 0
     - width W and height H in pixels, 1 to 4095
   * - 0x18
     - ``REF_BASE``
     - 31:4
     - RW
     - 0
     - reference image base; bits 3:0 read 0
   * - 0x1C
     - ``TGT_BASE``
     - 31:4
     - RW
     - 0
     - target image base
   * - 0x20
     - ``FLOW_IN_BASE``
     - 31:4
     - RW
     - 0
     - flow-in field base
   * - 0x24
     - ``FLOW_OUT_BASE``
     - 31:4
     - RW
     - 0
     - flow-out field base
   * - 0x28
     - ``IMG_STRIDE``
     - 15:4
     - RW
     - 0
     - bytes from one image row to the next. Any stride is allowed, 0 included, and a
       stride shorter than a row makes rows overlap.
   * - 0x2C
     - ``FLOW_STRIDE``
     - 17:4
     - RW
     - 0
     - bytes from one flow row to the next. Any stride is allowed, 0 included, and a
       stride shorter than a row makes rows overlap.
   * - 0x30
     - ``SOLVER``
     - 3:0, 15:8, 27:16
     - RW
     - 0
     - sweeps (0 to 15), omega (unsigned, 7 fraction bits), alpha (smoothness weight, grey
       levels squared)
   * - 0x34
     - ``ROBUST``
     - 7:0
     - RW
     - 0
     - epsilon of the Charbonnier weight, in grey levels, 1 to 255
   * - 0x38
     - ``STALL_COUNT``
     - 31:0
     - RO
     - 0
     - warp-unit stall cycles of the last finished pass
   * - 0x3C
     - ``CLAMP_COUNT``
     - 31:0
     - RO
     - 0
     - pixels of the last finished pass whose sample position was clamped to the window

The pass uses the configuration registers as they are when ``START`` is accepted. Writing
them during a pass changes nothing until the next ``START``. ``STATUS.BUSY`` rises within
eight ``hclk`` cycles of an accepted ``START`` and falls within eight ``hclk`` cycles of the
end of the pass, no earlier than the ``DONE`` bit. At the end of a pass, ``STALL_COUNT``,
``CLAMP_COUNT`` and ``STATUS.AXI_ERROR`` are updated and ``IRQ_STATUS.DONE`` (and
``ERROR`` where an error response was seen) is set in the same ``hclk`` cycle. A write of 1
to an ``IRQ_STATUS`` bit in the same cycle as the hardware sets it leaves it set.

The configuration handed to the core is held in registers that ``hresetn`` does not clear.
They are loaded only when ``START`` is accepted with both sides of the start handshake
idle, so a fabric reset during the handshake cannot hand the core a mixture of old and
cleared values. A START accepted less than one ``hclk`` cycle before ``hresetn`` falls may
or may not start its pass. A pass that starts uses that START's configuration.

Solver tile ``ofe_tile``
------------------------

Every input goes straight to a flip-flop and every output comes from one.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - direction
     - description
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is the top's synchronized core reset
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - in
     - as at the top
   * -
     - ``scan_out[3:0]``
     - out
     - as at the top
   * - load
     - ``ld_valid``
     - in
     - a coefficient and flow word is present
   * -
     - ``ld_first``
     - in
     - with ``ld_valid``: this is pixel (0, 0) of a new block
   * -
     - ``ld_coef[127:0]``
     - in
     - the pixel's coefficient word
   * -
     - ``ld_flow[31:0]``
     - in
     - the pixel's flow, u in bits 15:0 and v in 31:16
   * - configuration
     - ``cfg_sweeps[3:0]``, ``cfg_omega[7:0]``
     - in
     - sampled with ``ld_first`` and held for the block
   * - unload
     - ``ul_valid``
     - out
     - a beat of refined flow is present
   * -
     - ``ul_ready``
     - in
     - grant of the flow-out buffer for one whole block
   * -
     - ``ul_data[127:0]``
     - out
     - four pixels of refined flow, pixel 4j+i of the row in bits 32i+31:32i
   * - status
     - ``tile_idle``
     - out
     - the tile holds no block and can take a new one

Load
~~~~

A block is loaded as 1,024 words in raster order, the first marked by ``ld_first``. Words
may come with gaps (``ld_valid`` low) but without back-pressure. The top starts a load only
while ``tile_idle`` is 1; ``tile_idle`` falls within two cycles of the tile seeing
``ld_first`` and stays low until the block has been unloaded. Words that arrive while the
tile is neither idle nor loading are ignored.

Unload
~~~~~~

``ul_ready`` is a grant, not a per-beat ready. When a tile has finished a block it waits
until it sees ``ul_ready`` high, then sends the block's 256 beats on consecutive cycles with
``ul_valid`` high, in raster order (eight beats a row). The top raises ``ul_ready`` for one
tile at a time, only when the flow-out buffer is free, and holds it until it receives the
first beat. It must then accept one beat every cycle. A registered grant can arrive one or
two cycles late, and the whole block still moves as one unbroken run, so no beat is
repeated or lost. ``ul_valid`` is 0 from the second ``clk`` edge with ``rst_n`` low.

Refined flow
~~~~~~~~~~~~

Each beat carries four pixels of the refined flow u + du and v + dv, rounded to 5 fraction
bits and saturated to 16 bits, as the specification gives bit-exactly. Pixels outside the
image carry 0.
