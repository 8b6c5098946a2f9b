Arithmetic of the warp unit and the solver
==========================================

The warp unit and the tile compute in integers. Every step below is exact: the reference
model and the RTL must give the same bits. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``>>`` a logical one on a non-negative value, and
``sat16(x)`` clamps x to -32768 to 32767. Products are taken at full width. The constants
``F_*`` are in ``ofe_pkg``; the values here are the ones in force, chosen from the error
study in the reference model's documentation.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - pixel I, R, T
     - u8
     - grey level
   * - flow u, v
     - s16, ``F_FLOW`` = 5 fraction bits
     - pixel
   * - gradients Ix, Iy, It
     - s14, 5 fraction bits
     - grey level (per pixel)
   * - data weight wd
     - u13, 12 fraction bits (4096 is 1.0)
     -
   * - edge weights w_e, w_w, w_n, w_s
     - u12, integer
     - grey level squared
   * - right-hand sides b_u, b_v
     - s16, ``F_B`` = 1 fraction bit
     - grey level squared times pixel
   * - block inverse m_uu, m_uv, m_vv
     - s16, ``F_M`` = 15 fraction bits
     - per grey level squared
   * - increments du, dv
     - s16, ``F_DU`` = 8 fraction bits
     - pixel
   * - omega
     - u8, 7 fraction bits
     -

Pass constants
--------------

W, H, ``ALPHA`` (u12), ``EPS`` (u8, at least 1), ``OMEGA`` (u8) and ``SWEEPS`` (u4) come
from the registers. For a block with upper left pixel (BX, BY), the centre shift (SU, SV)
is as in the interface. Block pixel (x, y), with x and y from 0 to 31, is image pixel
(BX+x, BY+y). It is *inside* when BX+x < W and BY+y < H. R(x, y) is its reference pixel,
(u, v) its flow (both 0 when the pixel is outside), and T(c, r) the target window pixel,
c and r from 0 to 63.

Tables
------

Three constant tables are defined by integer arithmetic (``/`` is floor division, ``isqrt``
the floor of the square root):

* ``RSQRT[p][i] = isqrt(2**40 / ((257 + 2*i) << p))`` for p in 0..1 and i in 0..127
  (65,408 down to 32,800).
* ``RECIP[i] = 2**25 / (513 + 2*i)`` for i in 0..255 (65,408 down to 32,800).
* ``SMOOTH[j] = 4096 / (16 + 4*j)`` for j in 0..63 (256 down to 15).

Warp: one pixel
---------------

1. Sample position in the window, 5 fraction bits::

       sx = ((x + 16) << 5) + u - (SU << 5)
       sy = ((y + 16) << 5) + v - (SV << 5)

2. Window clamp. A sample must keep two pixels clear of the window's edge, so its integer
   part lies in 2 to 60::

       clamped = sx < 64 or sx > 1951 or sy < 64 or sy > 1951
       sxc = min(max(sx, 64), 1951),  syc likewise

   ``CLAMP_COUNT`` and the warp unit's ``clamp`` output count a pixel only when it is
   inside the image and clamped.

3. Image check, on the unclamped position ``gx = ((BX + x) << 5) + u`` and
   ``gy = ((BY + y) << 5) + v``::

       outside_sample = gx < 0 or gx > (W - 1) << 5 or gy < 0 or gy > (H - 1) << 5

4. Bilinear sample and its gradients, with ``x0 = sxc >> 5``, ``fx = sxc & 31``,
   ``y0 = syc >> 5``, ``fy = syc & 31``, ``T00 = T(x0, y0)``, ``T01 = T(x0+1, y0)``,
   ``T10 = T(x0, y0+1)``, ``T11 = T(x0+1, y0+1)``::

       top = T00 * (32 - fx) + T01 * fx
       bot = T10 * (32 - fx) + T11 * fx
       Iw  = top * (32 - fy) + bot * fy                       (10 fraction bits)
       Ix  = (T01 - T00) * (32 - fy) + (T11 - T10) * fy
       Iy  = bot - top
       It  = (Iw >> 5) - (R << 5)

5. Data weight. The data term counts only where the sample is real::

       data = inside and not clamped and not outside_sample

   Where ``data`` is 0, wd = 0. Otherwise, with ``s = It*It + ((EPS*EPS) << 10)``, n the
   index of the most significant set bit of s, ``p = n & 1`` and ``i = (s >> (n - 7)) & 127``::

       wd = min(4096, (EPS * RSQRT[p][i]) >> ((n - p) / 2 - 1))

   which is ``EPS / sqrt(It^2 + EPS^2)`` with 12 fraction bits.

6. Data products, in grey levels squared::

       Axx = (wd * ((Ix * Ix) >> 8)) >> 14
       Ayy = (wd * ((Iy * Iy) >> 8)) >> 14
       Axy = (wd * ((Ix * Iy) >>> 8)) >>> 14
       Bxt = (wd * ((Ix * It) >>> 8)) >>> 14
       Byt = (wd * ((Iy * It) >>> 8)) >>> 14

7. Edge weights. For each edge k of e (x+1), w (x-1), n (y-1) and s (y+1), the edge is
   *open* when the pixel and its neighbour are both inside the image and inside the block.
   Then ``w_k = (ALPHA * SMOOTH[abs(R - R_k) >> 2]) >> 8``, else ``w_k = 0``. An edge gets
   the same weight from both of its pixels.

8. Right-hand sides and diagonal, with ``Su = w_e + w_w + w_n + w_s`` and the neighbours'
   flow u_k, v_k::

       Fu  = sum over k of w_k * (u_k - u)                     (5 fraction bits)
       Fv  = sum over k of w_k * (v_k - v)
       b_u = sat16(-2 * Bxt + (Fu >>> 4))
       b_v = sat16(-2 * Byt + (Fv >>> 4))
       Auu = Axx + Su,  Avv = Ayy + Su,  Auv = Axy

9. Block inverse from one reciprocal. ``det = Auu * Avv - Auv * Auv``. If det <= 0, all three
   of m_uu, m_uv, m_vv are 0. Otherwise, with n the index of det's most significant set bit,
   ``i = ((det << 8) >> n) & 255``, ``r = RECIP[i]`` and ``k = 16 + n - F_M``::

       m_uu = sat16(( Avv * r) >>> k)
       m_vv = sat16(( Auu * r) >>> k)
       m_uv = sat16((-Auv * r) >>> k)

   k is at least 1, since det is at least 1.

10. The coefficient word, lowest bits first: b_u [15:0], b_v [31:16], m_uu [47:32],
    m_uv [63:48], m_vv [79:64], w_e [91:80], w_w [103:92], w_n [115:104], w_s [127:116].
    The flow word is u [15:0] and v [31:16], 0 for a pixel outside the image.

Tile: block SOR
---------------

The tile starts a block with du = dv = 0 at every pixel. A pixel is red when x+y is even.
A sweep updates every red pixel and then every black pixel, each from the present values of
its neighbours (a neighbour outside the block counts as 0). ``SWEEPS`` sweeps are run. One
update, with ``F_SH = F_DU - F_B``::

    Bu  = (b_u << F_SH) + sum over k of w_k * du_k
    Bv  = (b_v << F_SH) + sum over k of w_k * dv_k
    tu  = (m_uu * Bu + m_uv * Bv) >>> F_M
    tv  = (m_uv * Bu + m_vv * Bv) >>> F_M
    tu, tv clamped to -131072 .. 131071
    du' = sat16(du + ((OMEGA * (tu - du)) >>> 7))
    dv' = sat16(dv + ((OMEGA * (tv - dv)) >>> 7))

Refined flow, per pixel, with ``F_R = F_DU - F_FLOW``::

    u_out = sat16(u + ((du + (1 << (F_R - 1))) >>> F_R))
    v_out = sat16(v + ((dv + (1 << (F_R - 1))) >>> F_R))

A pixel outside the image has zero weights and a zero inverse, so its increment stays 0 and
its output is its flow, which is 0.
