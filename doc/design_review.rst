Design review
=============

The plan was reviewed twice against the requirements before design work, by reading and
by working concrete cases through it. Each finding below was checked against the plan,
and the plan was corrected without easing a requirement. The last column names the test
or run that covers the finding. R1 to R12 come from the first review and S1 to S3 from
the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A target window centred on the block samples only flow within 14 px of zero. At
       u = 30 px half of the block's columns clamp, and the fine pyramid levels carry
       such flows.
     - serious
     - Each window is shifted by the block's centre flow, read one beat ahead and
       realigned on fetch. The warp unit subtracts the shift. Reads rise to 641 beats a
       block.
     - testbench runs ``flow40`` (uniform 40 px) and ``ramp`` against the model
   * - R2
     - Relaxing du and dv from each other's old values diverges: at Ix = Iy = 30 and four
       edges of weight 20 the error grows 2.64 times a sweep at omega 1.9.
     - serious
     - The coefficient word carries the inverse of each pixel's 2x2 diagonal block, and
       both unknowns are updated together. Block SOR converges for omega in (0, 2).
     - model test of convergence at omega 1.0, 1.5 and 1.9; testbench run ``omega``
   * - R3
     - Blocks at the bottom and right edges are partial (1,080 = 33 x 32 + 24 rows). Whole
       block reads ran past the image, each bottom block wrote 1 KB outside the flow
       field, and outside pixels pulled on edge pixels.
     - serious
     - Reads are clamped and writes clipped to the image with byte strobes. Outside
       pixels get zero edge weights and a zero inverse.
     - testbench run ``edges`` (77 x 45) with a memory checker that fails any write
       outside the flow field's image pixels
   * - R4
     - Five hold buffers on each of a tile's 848 SRAM inputs take 7.9% of its cell area,
       and the automotive ECO's 10 ps then breaks 8%.
     - serious
     - SRAM clock pins hang on the register tree about 40 ps early, so clock-to-output
       covers hold. Base hold buffers stay under 6% of cell area.
     - hold-buffer area script at both levels after the first routed run (not yet run)
   * - R5
     - SRAM columns abutting the tiles' port edges left only M6 for about 160 nets at the
       channel mouth, and no room for the per-tile registers.
     - serious
     - SRAM columns stand about 10 um in from the spine's edges and the spine grows to
       about 100 um. The strips hold the per-tile link registers.
     - top global route with no overflow (not yet run); floorplan check of strips and
       pin sides
   * - R6
     - One feed point per 50 um bump gives 2.7% static drop at the top, over its share.
     - serious
     - The 3% budget is split into 0.5% in a tile and 2.4% at the top, with the top's
       sources on the M9 straps under each bump's 16 um pad.
     - sign-off IR drop at both levels (not yet run)
   * - R7
     - Registers behind an idle clock gate never see a synchronous reset, so cache valid
       bits and counters keep random values.
     - serious
     - Every clock-gate wrapper ORs its domain's reset into the enable, and the minimum
       reset length counts the gate's latch.
     - four-state Icarus run after reset with every gate idle; gate-level simulation
       from random starts
   * - R8
     - The AHB-Lite slave left reset two edges after HRESETn and dropped a write in the
       first cycle with OKAY. A START written during a core reset was lost with OKAY.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly. Writes that need the core get
       ERROR while it is in reset, and ``STATUS.CORE_RESET`` shows it.
     - testbench runs ``fabric_reset`` and ``core_reset``
   * - R9
     - A core reset in mid-burst left an open write burst and outstanding reads that
       corrupted the next transactions.
     - serious
     - ``rst_n`` is the AXI interface's reset, so the interconnect's port resets with it.
       A drain before reset was rejected, because a reset that waits on the
       interconnect can hang.
     - testbench run ``core_reset`` with reads and a write burst outstanding, the memory
       model reset with ``rst_n`` and a protocol checker on the port
   * - R10
     - With one flow-in buffer the warp loop paid the read latency every block, and the
       tiles waited beyond about 300 cycles of latency.
     - minor
     - The next block's flow-in fetch trails the warp unit's read pointer.
     - testbench run ``latency300`` printing the block period
   * - R11
     - The row cache's no-stall condition was wrong: 0.9 px of vertical flow change per
       pixel needs 1.07 target words a pixel from a one-word port.
     - minor
     - The warp unit's documentation derives the condition from the cache's word rate.
     - testbench run ``gradient`` checking the stall counter below and above the limit
   * - R12
     - The top's 17,000-cell estimate leaves out about 40 multipliers in the warp unit and
       the per-tile registers.
     - minor
     - The trial synthesis counts the top as well, and the plan takes the measured size.
     - cell counts in the trial-synthesis run record
   * - S1
     - A sample clamped to the window or read from beyond the image edge keeps its data
       weight. At u = 20 px in column 31 of a background block the sample lands six
       pixels off, the false temporal difference of about 60 moves u by 1.9 px in the
       first solve, and every later pass repeats it. A model written from the same plan
       agrees, so tests pass.
     - serious
     - The data weight is zero for a pixel whose sample was clamped or lies outside the
       image, so only smoothness moves it. A zero diagonal gives a zero inverse.
     - numerics (data weight), model test, testbench runs ``ramp`` and ``edges``
   * - S2
     - A per-beat valid and ready handshake on registered tile ports repeats a beat: the
       tile sees ``ul_ready`` a cycle late and the top takes the same beat twice, or a
       beat is lost when ready falls.
     - serious
     - ``ul_ready`` is a grant for a whole block, given when the flow-out buffer is free.
       The tile then sends all 256 beats on consecutive cycles without back-pressure.
     - tile unit test with a late grant; every top-level run compares the whole flow-out
       field
   * - S3
     - A fabric reset during the start handshake clears the configuration registers while
       the core captures them, so a pass can start with a mixture of old and cleared
       address bits.
     - serious
     - The configuration handed to the core sits in handover registers that
       ``hresetn`` does not clear, loaded only when START is accepted with both sides of
       the handshake idle. Only the request is reset.
     - testbench run ``reset_min`` sweeping the reset over each cycle of the handshake
