Reference model
===============

The reference model is a Python program that computes, bit for bit, what the warp unit, a
solver tile and a whole pass of ``ofe_top`` must produce. It was written from the
specification, the interface document and the arithmetic document before the RTL, and
the testbenches compare the RTL against the test cases that it generates. Integer
arithmetic uses Python integers, so no step can overflow or round by accident, and numpy
is used only to build test images and for the floating-point study at the end.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/ofe_model.py``
     - the three tables, the warp unit (``warp_block``), the tile (``tile_block``) and
       one pass over a memory image (``run_pass``)
   * - ``model/scene.py``
     - synthetic image pairs with a known flow
   * - ``model/gen_cases.py``
     - writes ``tests/cases``
   * - ``model/test_model.py``
     - checks of the model and of the generated cases
   * - ``model/format_study.py``
     - the number-format study below

Running ``python3 model/gen_cases.py`` rewrites every case in a few seconds, and
``python3 model/test_model.py`` prints ``N passed, N failed`` and exits non-zero on a
failure. The generator uses fixed seeds and integer arithmetic throughout, so it writes
the same bytes on every machine.

Using the model
---------------

``warp_block`` takes a ``WarpInput`` holding the block position, the centre shift, the pass
configuration and the contents of the three buffers (64 x 64 target window, 32 x 32
reference block and 32 x 32 flow). It returns the 1,024 coefficient and flow words of the
load bus, the clamp count and a record of every intermediate value of every pixel.
``tile_block`` takes the load words, ``SWEEPS`` and ``OMEGA`` and returns the increments, the
refined flow and the 256 unload beats. ``run_pass`` takes a ``bytearray`` (or a dict from
byte address to byte) and the raw register values by name (``IMG_SIZE``, ``REF_BASE``,
``TGT_BASE``, ``FLOW_IN_BASE``, ``FLOW_OUT_BASE``, ``IMG_STRIDE``, ``FLOW_STRIDE``,
``SOLVER``, ``ROBUST``), applies the register field masks, and returns the memory after the
pass and ``CLAMP_COUNT``. It reads every block from the memory as it was before the pass,
which is what the hardware does when the flow-in and flow-out fields are separate.

Decisions
---------

The documents leave a few points open. The model settles them as follows, and the RTL
must do the same.

* The clamp count includes only pixels inside the image. The ``clamped`` condition of the
  warp unit's step 2 is also true for many pixels outside the image, whose flow is 0 while
  the window is shifted by the centre flow, but the ``clamp`` output and ``CLAMP_COUNT``
  count a pixel only when it is inside and clamped. The warp case ``clamp_partial`` has 872
  clamped outside pixels and an expected count of 0, and the top case ``clamp`` would
  count 3,200 instead of 48 under the other reading.
* Buffer entries of pixels outside the image can hold anything. The warp cases
  ``partial``, ``single`` and ``random_*`` put random bytes there, and the model ignores
  them as the specification requires.
* ``EPS`` = 0 and a width or height of 0 are not supported, and the model raises an error
  for them rather than inventing a result.
* The 4,096 limit of the data weight is reachable. At ``EPS`` = 139 and It = 0 the table
  product gives 4,101, so the limit is not dead logic. The warp case ``exact`` covers it
  on every pixel.

Test cases
----------

``python3 model/gen_cases.py`` writes every case under ``tests/cases`` and removes the
case directories it does not write. ``python3 model/gen_cases.py unit`` writes only the
warp and tile cases, and ``top`` only the top-level ones. Each case is a directory with a
one-line ``README.txt`` that names the generator and the case's settings. The files are
generated and are not edited by hand.

Every ``.hex`` file can be read with ``$readmemh``. It holds one word a line in lower-case
hexadecimal, lowest address first, at a fixed width and with no comments, address lines
or ``0x`` prefixes. A 128-bit word is 32 digits, a 32-bit word 8 digits, and a 12-bit
value 3 digits in two's complement.

Warp unit cases (``tests/cases/warp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One case drives one block through ``ofe_warp``.

.. list-table::
   :header-rows: 1

   * - file
     - lines x digits
     - contents
   * - ``params.hex``
     - 8 x 3
     - ``block_x``, ``block_y``, ``shift_u``, ``shift_v``, ``img_width``, ``img_height``,
       ``alpha``, ``epsilon``
   * - ``tgt.hex``
     - 256 x 32
     - target window buffer, address r * 4 + c / 16
   * - ``ref.hex``
     - 256 x 8
     - reference block buffer, address r * 8 + c / 4
   * - ``fin.hex``
     - 256 x 32
     - flow-in buffer, address r * 8 + c / 4
   * - ``coef.hex``
     - 1,024 x 32
     - expected ``ld_coef``, in raster order
   * - ``flow.hex``
     - 1,024 x 8
     - expected ``ld_flow``, u in bits 15:0 and v in bits 31:16
   * - ``clamp.hex``
     - 1 x 8
     - expected number of clamped pixels inside the image
   * - ``trace.txt``
     - 1,025 lines
     - every intermediate value of every pixel, in decimal, under a header line

.. list-table::
   :header-rows: 1

   * - case
     - block
     - clamps
   * - ``basic``
     - interior block of a 320 x 192 textured image with a smooth flow of a few pixels
     - 0
   * - ``flow40``
     - interior block with a centre flow of 40 pixels to the right
     - 0
   * - ``ramp``
     - vertical flow changing 1.1 pixel a pixel along each row
     - 16
   * - ``edge``
     - bottom-right block of a 52 x 45 image, 20 x 13 pixels inside, 103 samples beyond
       the image edge
     - 0
   * - ``origin``, ``corner``
     - first and last block of the 320 x 192 image
     - 0
   * - ``partial``
     - last block of an 83 x 50 image, 19 x 18 pixels inside
     - 0
   * - ``flow40_edge``
     - 40-pixel centre shift with every sample beyond the image edge
     - 0
   * - ``steep``
     - flow ramp of 1.25 pixel a pixel in both directions
     - 186
   * - ``clamp_partial``
     - partial block whose outside pixels are clamped but not counted
     - 0
   * - ``single``
     - a 1 x 1 image
     - 0
   * - ``no_smooth``
     - ``ALPHA`` = 0, so most pixels have a singular block
     - 0
   * - ``strong_smooth``
     - ``ALPHA`` = 4,095 and ``EPS`` = 1
     - 0
   * - ``exact``
     - reference equal to the window, data weight at its 4,096 limit
     - 0
   * - ``random_0`` to ``random_3``
     - random windows, flows and settings, ``random_3`` with random 16-bit flows and shifts
     - 69, 69, 65, 1,022

In ``edge``, ``partial``, ``single`` and the random cases the buffer words of pixels
outside the image hold random bytes, which the warp unit must ignore.

Tile cases (``tests/cases/tile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One case drives one block through ``ofe_tile``.

.. list-table::
   :header-rows: 1

   * - file
     - lines x digits
     - contents
   * - ``coef.hex``
     - 1,024 x 32
     - ``ld_coef`` for each pixel, in raster order
   * - ``flow.hex``
     - 1,024 x 8
     - ``ld_flow`` for each pixel
   * - ``cfg.hex``
     - 2 lines, 1 and 2 digits
     - ``cfg_sweeps``, ``cfg_omega``
   * - ``expect.hex``
     - 256 x 32
     - expected ``ul_data`` beats, in order

Most tile cases take the load words of the warp case of the same name at 10 sweeps and
omega 1.5. ``basic`` is the required realistic block, ``omega190`` runs it at omega 1.9,
and ``sweeps0`` at 0 sweeps, where the output equals the input flow. ``edge`` has zero
words for every pixel with x >= 20 or y >= 13. ``r2_omega100``, ``r2_omega150`` and
``r2_omega190`` run ``basic`` at omega 1.0, 1.5 and 1.9, and ``sweeps1`` and
``sweeps15_omega255`` the other limits of the two settings. ``no_smooth`` runs at omega
1.25 and ``strong_smooth`` at 12 sweeps and omega 1.8. ``random_0`` and ``random_1`` have
random but well-conditioned coefficients, while ``random_2`` and ``random_3`` have random
16-bit fields that drive the clamp of tu and tv and the saturation of du and dv.

Top-level cases (``tests/cases/top``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One case is one whole pass through ``ofe_top``. All cases share one memory map.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``REF_BASE``
     - 0x0001_0000
   * - ``TGT_BASE``
     - 0x0002_0000
   * - ``FLOW_IN_BASE``
     - 0x0003_0000
   * - ``FLOW_OUT_BASE``
     - 0x0004_0000
   * - ``IMG_STRIDE``
     - 16 * ceil(W / 16) + 16
   * - ``FLOW_STRIDE``
     - 16 * ceil(W / 4) + 48

The flow stride is not a power of two, so in every case but ``single`` some flow rows
cross a 4 KB boundary. Every flow field is smaller than 64 KB, so the fields do not
overlap and end below 0x0005_0000. The generator checks both.

.. list-table::
   :header-rows: 1

   * - file
     - lines x digits
     - contents
   * - ``config.hex``
     - 9 x 8
     - values of ``IMG_SIZE``, ``REF_BASE``, ``TGT_BASE``, ``FLOW_IN_BASE``,
       ``FLOW_OUT_BASE``, ``IMG_STRIDE``, ``FLOW_STRIDE``, ``SOLVER`` and ``ROBUST``
   * - ``ref.hex``, ``tgt.hex``
     - IMG_STRIDE * H / 16 x 32
     - reference and target images from their base addresses
   * - ``fin.hex``
     - FLOW_STRIDE * H / 16 x 32
     - flow-in field from ``FLOW_IN_BASE``
   * - ``fout_init.hex``
     - as ``fin.hex``
     - flow-out field before the pass, every byte 0xa5
   * - ``fout.hex``
     - as ``fin.hex``
     - expected flow-out field after the pass
   * - ``counts.hex``
     - 1 x 8
     - expected ``CLAMP_COUNT``

Stride padding in the images and the flow-in field holds pseudo-random bytes that must not
affect the result. Bytes of the flow-out field that hold no image pixel keep 0xa5 in
``fout.hex``, so a write outside the image shows up as a difference.

Unless the table says otherwise, a case runs 10 sweeps, omega is 1.5, ``ALPHA`` 20 and
``EPS`` 8.

.. list-table::
   :header-rows: 1

   * - case
     - image
     - blocks
     - purpose
     - ``CLAMP_COUNT``
     - mean endpoint error, in and out
   * - ``workload``
     - 128 x 96
     - 12
     - smooth flow of 2 to 7 pixels, flow-in with an error of up to one pixel
     - 0
     - 0.363, 0.201
   * - ``flow40``
     - 96 x 64
     - 6
     - uniform flow of 40 pixels to the right, flow-in equal to it
     - 0
     - 0.000, 0.000
   * - ``ramp``
     - 64 x 64
     - 4
     - u from -10 to +10 pixels across the image, about 10 pixels across a block
     - 0
     - 0.180, 0.324
   * - ``edges``
     - 77 x 45
     - 6
     - partial blocks at the right and bottom, flow of a few pixels
     - 0
     - 0.457, 0.210
   * - ``grad_low``
     - 64 x 32
     - 2
     - v changing 0.25 pixel a pixel along each row, no warp stalls expected
     - 0
     - 0.000, 0.164
   * - ``grad_high``
     - 64 x 32
     - 2
     - v changing 1.0 pixel a pixel along each row, warp stalls expected
     - 12
     - 0.000, 0.561
   * - ``small``
     - 32 x 32
     - 1
     - one textured block, for the reset and register tests
     - 0
     - 0.789, 0.229
   * - ``omega100``, ``omega150``, ``omega190``
     - 32 x 32
     - 1
     - one textured block at omega 1.0, 1.5 and 1.9
     - 0
     - 0.761, and 0.281, 0.281, 0.414
   * - ``sweeps0``
     - 32 x 32
     - 1
     - the same block with ``SWEEPS`` 0, which returns the flow-in unchanged
     - 0
     - 0.761, 0.761
   * - ``clamp``
     - 100 x 70
     - 12
     - horizontal flow changing one pixel a row, ``ALPHA`` 24, ``EPS`` 12
     - 48
     - 0.212, 0.521
   * - ``single``
     - 1 x 1
     - 1
     - smallest image, ``ALPHA`` 24, ``EPS`` 12
     - 0
     - 0.732, 0.732

The images are built so that the refined flow can be judged. The reference is blurred
random noise stretched to 16 to 239 grey levels. The target is the reference warped by a
known quadratic flow field with bilinear interpolation, rounded to 8 bits, and the flow-in
is the true flow plus a smooth error and a little noise. In ``flow40``, ``grad_low`` and
``grad_high`` the flow-in is the true flow with no error, so that the flow and its
gradient are exact. ``ramp``, ``grad_low``, ``grad_high`` and ``clamp`` end worse than
they start. Their flow changes steadily across the block, which the first-order
smoothness term pulls flat, and in the two gradient cases many samples fall beyond the
top or bottom of the 32-row image. They exist for the stall and clamp paths and not as a
measure of quality. ``single`` cannot move because its only sample falls beyond the
image edge. The number-format study below uses a larger image of the same kind,
320 x 192 pixels, from which the warp case ``basic`` is also taken.

Checks of the model
-------------------

``model/test_model.py`` checks the table endpoints given in the arithmetic document, the
data weight against its real-valued formula (within 0.4%), one pixel worked by hand through
every step of the warp unit (sample, gradients, weights, products, right-hand sides, block
inverse and coefficient word), that every edge gets the same weight from both of its
pixels and none at the block or image edge, that pixels outside the image get a zero word,
a zero increment and zero flow after 15 sweeps at omega 1.9, the window clamp, the data
term beyond the image edge, the clamped reads and centre shift, and that a pass writes
exactly the image pixels of the flow-out field. It also checks that every generated case
still agrees with the model.

Block SOR converges as the design review requires. Over 15 sweeps on a textured block the
residual of the linear system falls by at least 30 times at omega 1.0 and 1.5 and by at
least 4 times at omega 1.9, where over-relaxation limits the rate to about 0.9 a sweep.
On a block with Ix = Iy = 30 grey levels a pixel, a data weight of 1 and weight 20 on every
open edge, the same fixed-point tile brings the residual down more than 3 times in 15
sweeps at omega 1.9, while relaxing du and dv separately from each other's old values
grows it by more than 2 a sweep (2.57 a sweep measured over 10 sweeps, approaching 2.64).

The checks were seen to fail on a broken model. ``--fault inverse`` flips the sign of
m_uv and fails the hand-worked pixel, both convergence checks and the warp and top cases.
``--fault clip`` writes whole blocks and fails the clipping check and the top cases.
``--fault edge`` swaps the north and south neighbours and fails the hand-worked pixel, the
symmetry and outside-pixel checks and the warp and tile cases.

Number formats
--------------

The fraction bits of the right-hand sides (``F_B``), the block inverse (``F_M``) and the
increments (``F_DU``) were judged by solving the same linearized system in floating point.
For each block the floating-point system takes the warp unit's own gradients Ix, Iy and It,
its edge weights and its flows, which carry no choice of format, and forms the data weight,
the products, the right-hand sides and the 2 x 2 inverses without rounding. It is solved
exactly (numpy) and by ten sweeps of the same red-black block SOR. The fixed-point model
is then run with each set of formats. Three differences are reported, all as mean endpoint
differences over the pixels of the image. The warp error compares float SOR on the decoded
coefficient words with float SOR on the float system, so it measures the warp unit's
rounding. The tile error compares the fixed-point tile with float SOR on the same words,
and the total compares the tile's increments with float SOR on the float system.

Results for the workload at ``SWEEPS`` = 10, ``OMEGA`` = 1.5, ``ALPHA`` = 24 and ``EPS`` = 12.
Float SOR after ten sweeps is within 0.003 pixel of the exact solve, whose flow has a mean
endpoint error of 0.171 pixel against the truth.

.. list-table::
   :header-rows: 1

   * - formats
     - warp error
     - tile error (mean signed)
     - total
     - largest
     - output against float
     - error against truth
   * - in force (8, 1, 15)
     - 0.039
     - 0.026 (-0.017)
     - 0.027
     - 0.56
     - 0.032
     - 0.180
   * - ``F_DU`` = 6
     - 0.039
     - 0.101 (-0.064)
     - 0.073
     - 1.08
     - 0.065
     - 0.199
   * - ``F_DU`` = 10
     - 0.039
     - 0.007 (-0.004)
     - 0.035
     - 0.43
     - 0.038
     - 0.180
   * - ``F_B`` = 0
     - 0.029
     - 0.026 (-0.017)
     - 0.039
     - 0.91
     - 0.041
     - 0.188
   * - ``F_B`` = 3
     - 0.018
     - 0.026 (-0.017)
     - 0.021
     - 0.26
     - 0.024
     - 0.178
   * - ``F_M`` = 13
     - 0.048
     - 0.025 (-0.016)
     - 0.032
     - 0.53
     - 0.036
     - 0.177
   * - ``F_M`` = 17
     - 0.038
     - 0.027 (-0.017)
     - 0.029
     - 0.55
     - 0.033
     - 0.182
   * - in force, tile rounding
     - 0.039
     - 0.006 (+0.004)
     - 0.043
     - 0.37
     - 0.047
     - 0.181

All figures are in pixels. The last row rounds to nearest instead of flooring in the
tile's two shifts (``>>> F_M`` and ``>>> 7``), an option of the model for this study only.

Two other settings decide ``F_M``. At ``ALPHA`` = 400 the diagonal blocks are large and the
inverses small, and ``F_M`` = 13 more than doubles the total error (0.142 against 0.056 in force),
while ``F_M`` = 17 improves it a little (0.044). At ``ALPHA`` = 4 many pixels have small
diagonal blocks, and ``F_M`` = 17 saturates 218 inverses. ``F_M`` = 15 saturates none
there, because an entry of the inverse must exceed 1 per grey level squared first. At ``ALPHA`` = 4 the float solutions of a few nearly
singular pixels also run to tens of pixels, so that setting says nothing more about the
formats. At omega 1.9 (the ``omega190`` image) ``F_B`` = 3 is again the only alternative
ahead of the formats in force (0.029 against 0.031 pixel total). Note that ten sweeps at
omega 1.9 leave even float SOR 0.21 pixel from the exact solve, against 0.003 at omega
1.5, so 1.5 is the better setting for ten sweeps.

The formats in force are adequate. The fixed-point flow is on average within one output
LSB (1/32 pixel) of the floating-point solve of the same system, and its endpoint error
against the truth is 0.180 pixel against 0.171 for the exact solve, a loss that is small
beside the error that one pass leaves. Most of the remaining difference is bias from
flooring. The tile's floor shifts pull du and dv down by about 0.017 pixel, and the warp
unit's floor shifts of the data products and of the flow term push the right-hand sides
the other way, so the two partly cancel. For that reason rounding in the tile alone, or
``F_DU`` = 10, makes the tile more exact but the total slightly worse. ``F_B`` = 3 is the
only alternative that helps overall (0.027 to 0.021 pixel), but it cuts the range of the
right-hand sides from 16,384 to 4,096 grey levels squared times pixel. The data part is
bounded by abs(Ix) times ``EPS``, which reaches 4,096 at an edge of 128 grey levels a pixel
with ``EPS`` = 32, and the flow part reaches it when four edges of weight 1,024 see a flow
difference of one pixel. We
therefore recommend no change. Should the arithmetic be revised later, the floor shifts of
the warp unit and of the tile should be changed to rounding together, never one alone.

The study is run with ``python3 model/format_study.py`` and takes about four minutes.
