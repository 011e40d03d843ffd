VAXJO-OMB interface specification
=================================

VAXJO-OMB takes triangles with texel-space UV coordinates, subdivides each into microtriangles, and classifies every microtriangle against a 64x64 tile of 8-bit alpha. It returns one opacity micromap per triangle as a sequence of 64-bit words, in the order in which the triangles were accepted. This document gives everything that is visible at the ports and registers of ``omb_top``. Every number that a testbench needs is stated here once.

Ports
-----

All ports except the register port are synchronous to the rising edge of ``clk`` (1.0 GHz). The register port is synchronous to ``reg_clk`` (200 MHz), which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register-domain reset, active low, asserted asynchronously
   * - ``tri_valid``, ``tri_ready``
     - in, out
     - 1, 1
     - ``clk``
     - triangle handshake
   * - ``tri_data``
     - in
     - 128
     - ``clk``
     - triangle beat
   * - ``tex_valid``, ``tex_ready``
     - in, out
     - 1, 1
     - ``clk``
     - texture handshake
   * - ``tex_last``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``tex_data``
     - in
     - 256
     - ``clk``
     - texture beat, 32 texels
   * - ``omm_valid``, ``omm_ready``
     - out, in
     - 1, 1
     - ``clk``
     - micromap handshake
   * - ``omm_data``
     - out
     - 128
     - ``clk``
     - micromap beat
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request, held until acknowledged
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - one-cycle acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``csr_ack``
   * - ``l2_in_valid``, ``l2_in_data``
     - in
     - 1, 72
     - ``clk``
     - cluster L2 request bus, west side
   * - ``l2_out_valid``, ``l2_out_data``
     - out
     - 1, 72
     - ``clk``
     - the same bus, east side
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41, 41
     - ``clk``
     - scan chains, stitched in layout

The three data ports use the usual valid/ready rule. A beat transfers at a rising edge of ``clk`` where both valid and ready are 1. Once valid is raised it must stay high, with the data unchanged, until the beat transfers. Ready may rise and fall at any time.

Triangle beat
-------------

Coordinates are signed two's complement with 8 fraction bits (Q8.8), in texel units of the tile. The tile covers 0.0 to 64.0 in both axes. Texel (x, y) is the unit square from (x, y) to (x+1, y+1).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``u0``
     - vertex 0, x
   * - 31:16
     - ``v0``
     - vertex 0, y
   * - 47:32
     - ``u1``
     - vertex 1, x
   * - 63:48
     - ``v1``
     - vertex 1, y
   * - 79:64
     - ``u2``
     - vertex 2, x
   * - 95:80
     - ``v2``
     - vertex 2, y
   * - 98:96
     - ``level``
     - subdivision level 0 to 6; the value 7 is taken as 6
   * - 99
     - ``switch``
     - move this triangle and those after it to the other tile buffer
   * - 103:100
     -
     - ignored
   * - 127:104
     - ``id``
     - triangle ID, returned with every word

Micromap beat
-------------

Each beat carries one 64-bit word of one triangle. A triangle of level L has 4^L microtriangles. Its micromap has ceil(4^L / 64) words in the 2-state format and ceil(4^L / 32) words in the 4-state format, so a level-0 triangle still returns one word. Words of one triangle leave in index order, and triangles leave in the order in which they were accepted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``word``
     - microtriangle states, see below
   * - 87:64
     - ``id``
     - triangle ID
   * - 94:88
     - ``word_index``
     - 0 for the first word of the triangle
   * - 95
     - ``last``
     - 1 on the triangle's last word
   * - 96
     - ``format``
     - 0: 2-state, 1: 4-state
   * - 99:97
     - ``level``
     - subdivision level, 0 to 6
   * - 106:100
     - ``count``
     - states in this word, 1 to 64
   * - 127:107
     -
     - 0

In the 2-state format microtriangle k of the triangle is bit (k mod 64) of word k / 64. In the 4-state format it is bits 2j+1:2j, with j = k mod 32, of word k / 32. Bits above the last state of a word are 0.

Microtriangles
--------------

Vertices P0, P1 and P2 are the triangle's three UV vertices. For a level L, let N = 2^L. The microtriangles are numbered in the bird-curve order of the DirectX Raytracing and Vulkan opacity micromap specifications. Index k (0 to 4^L - 1) gives the discrete barycentrics (a, b, c) as follows, with all operations on 32-bit unsigned integers::

    even(x)  = bits 0, 2, 4, ... of x packed to bits 0, 1, 2, ...
    pxor(x)  = x ^ (x >> 1) ^ (x >> 2) ^ ... ^ (x >> 31)
    b0 = even(k)
    b1 = even(k >> 1)
    fx = pxor(b0)
    fy = pxor(b0 & ~b1)
    t  = fy ^ b1
    a  = (fx & ~t) | (b0 & ~t) | (~b0 & ~fx & t)
    b  = fy ^ b0
    c  = (~fx & ~t) | (b0 & ~t) | (~b0 & fx & t)
    a, b, c = a, b, c each masked to their low L bits
    upright = (a ^ b ^ c) & 1, or 1 when L = 0

With the barycentric point Q(s, t) = P0 + s (P1 - P0) + t (P2 - P0), an upright microtriangle has the corners Q(a/N, b/N), Q((a+1)/N, b/N) and Q(a/N, (b+1)/N). An inverted one has the corners Q((a+1)/N, (b+1)/N), Q(a/N, (b+1)/N) and Q((a+1)/N, b/N). Level 0 gives the parent triangle itself.

Texel coverage
--------------

A microtriangle covers texel (x, y) of the tile when the closed unit square of the texel meets the closed microtriangle, touching included. Texels outside 0 to 63 in either axis do not exist and are never covered. The rule is evaluated exactly on integers, as follows, and a model must give the same result bit for bit.

Let Xi and Yi be the integer coordinates of vertex i in units of 1/256 texel. With E1 = P1 - P0 and E2 = P2 - P0::

    D  = E1x * E2y - E1y * E2x
    s  = +1 if D > 0, -1 if D < 0

For a point p with integer coordinates (px, py), in units of 1/256 texel::

    G1(p) = s * ((px - X0) * E2y - (py - Y0) * E2x)
    G2(p) = s * (E1x * (py - Y0) - E1y * (px - X0))
    G0(p) = \|D\| - G1(p) - G2(p)

These are \|D\| times the barycentric weights of P1, P2 and P0 at p. With (c0, c1, c2) = (c, a, b), the microtriangle is the set of points where

* upright: N * Gk(p) >= ck * \|D\| for k = 0, 1, 2
* inverted: N * Gk(p) <= (ck + 1) * \|D\| for k = 0, 1, 2

Texel (x, y) is covered when all of the following hold:

* its square overlaps the microtriangle's bounding box, that is, x from ceil(xmin) - 1 to floor(xmax) and y from ceil(ymin) - 1 to floor(ymax), where xmin and xmax are the least and greatest x of the three corners (exact rationals, no rounding before the comparison);
* 0 <= x <= 63 and 0 <= y <= 63;
* for each k, an upright microtriangle has a corner q of the square with N * Gk(q) >= ck * \|D\|, and an inverted one a corner q with N * Gk(q) <= (ck + 1) * \|D\|. The four corners are (256x, 256y), (256x + 256, 256y), (256x, 256y + 256) and (256x + 256, 256y + 256).

A triangle with D = 0 is degenerate. All of its microtriangles cover no texel.

Classification
--------------

Each microtriangle takes the least (``min``) and greatest (``max``) alpha over the texels that it covers. ``cutoff`` and ``format`` are the values of the CUTOFF and FORMAT registers when the triangle was accepted. A texel is opaque when its alpha is at least ``cutoff``.

.. list-table::
   :header-rows: 1

   * - case
     - 2-state
     - 4-state
   * - no texel covered
     - 1 (opaque)
     - 3 (unknown-opaque)
   * - ``min >= cutoff``
     - 1 (opaque)
     - 1 (opaque)
   * - ``max < cutoff``
     - 0 (transparent)
     - 0 (transparent)
   * - otherwise, ``min + max >= 2 * cutoff``
     - 1 (opaque)
     - 3 (unknown-opaque)
   * - otherwise
     - 1 (opaque)
     - 2 (unknown-transparent)

The rows are taken in order, so with ``cutoff`` = 0 every covered microtriangle is opaque. A microtriangle with no covered texel is still classified and returned. Its state is the one in the first row.

Texture fill
------------

A tile is 128 beats in block raster order. Beat n carries the 8x4 block with texel x from 8 (n mod 8) to 8 (n mod 8) + 7 and y from 4 (n / 8) to 4 (n / 8) + 3. Byte i of ``tex_data`` (bits 8i+7:8i) is the alpha of texel x = 8 (n mod 8) + (i mod 8), y = 4 (n / 8) + i / 8. ``tex_last`` must be 1 on beat 127 and 0 on every other beat.

The builder holds two tile buffers, 0 and 1. Each buffer is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - empty
     - may be filled
   * - loaded
     - holds a complete tile that no triangle has used yet
   * - current
     - triangles are being accepted against it
   * - draining
     - no longer current and not yet empty (see Triangles and buffers)

Buffers are filled alternately, starting with buffer 0 after a reset. The fill target is the buffer after the last one completed. Beats are accepted (``tex_ready`` = 1) exactly while the fill target is empty, apart from the first edges after a core reset (see Resets). When beat 127 arrives with ``tex_last`` = 1, the target becomes loaded and the fill target moves to the other buffer.

A beat with ``tex_last`` = 1 before beat 127 ends a short tile, and beat 127 without ``tex_last`` a long one. Both are framing errors, counted at the beat that shows them. The partial tile is discarded, the buffer stays empty and is not counted in TILES, and FRAME_ERRORS counts one. After a short tile the next beat is beat 0 of a new tile. After a long one, beats are accepted and discarded up to and including the next beat with ``tex_last`` = 1, and the beat after it is beat 0. This restores alignment after a core reset in the middle of a tile, when the source is not reset.

Triangles and buffers
---------------------

* The first triangle accepted after a core reset uses buffer 0, whatever its ``switch`` bit. It is accepted only when buffer 0 is loaded. Buffer 0 then becomes current.
* A later triangle with ``switch`` = 0 uses the current buffer and needs no wait for fill.
* A later triangle with ``switch`` = 1 uses the other buffer. It is accepted only when that buffer is loaded. On acceptance it becomes current and the previous current buffer becomes draining.
* A draining buffer becomes empty two cycles after the last word of its last triangle has left the output port, or one cycle after it became draining if it holds none.
* A triangle is never accepted at the edge that loads its buffer.

So a triangle is never classified against a tile that was not complete when it was accepted, and a loaded tile is never overwritten before a triangle has switched to it and away from it again. A source that sends a tile, then the triangles for it, then the next tile, then its first triangle with ``switch`` = 1, never deadlocks. Fill may run one tile ahead of the triangles.

Registers
---------

A register access starts at a rising edge of ``reg_clk`` where ``csr_req`` is 1. The requester must hold ``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` until the edge at which ``csr_ack`` is 1. ``csr_ack`` is high for exactly one cycle per access, and ``csr_rdata`` is valid in that cycle (0 for a write). ``csr_req`` in the cycle after ``csr_ack`` starts a new access. An access takes from 3 to 8 ``reg_clk`` cycles in normal operation.

All registers are 32 bits wide and live in the core clock domain. Reads have no side effects and writes set the value written, so repeating an access has no further effect. A write to an address not listed is ignored and a read of it returns 0. Bits that the table does not list read 0 and ignore writes. A read returns the register's value in the core cycle in which the access is performed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - CUTOFF
     - rw, bits 7:0
     - 0x80
     - alpha cutoff
   * - 0x04
     - FORMAT
     - rw, bit 0
     - 0
     - 0: 2-state, 1: 4-state
   * - 0x08
     - STATUS
     - ro
     - 0x20
     - bits 1:0 buffer 0 state, bits 3:2 buffer 1 state (0 empty, 1 loaded, 2 current, 3 draining), bit 4 fill target, bit 5 idle, set one cycle after the last word of every accepted triangle has left
   * - 0x0C
     - IDENT
     - ro
     - 0x4F4D4201
     - constant
   * - 0x10
     - TRIANGLES
     - rw
     - 0
     - triangles accepted
   * - 0x14
     - MICROTRIANGLES
     - rw
     - 0
     - microtriangle states returned at the output port
   * - 0x18
     - WORDS
     - rw
     - 0
     - words returned at the output port
   * - 0x1C
     - TILES
     - rw
     - 0
     - tiles loaded
   * - 0x20
     - CONFLICT_STALLS
     - rw
     - 0
     - lane-cycles lost to bank conflicts, over all slices
   * - 0x24
     - FRAME_ERRORS
     - rw
     - 0
     - partial tiles discarded

Counters wrap at 2^32. A write to a counter sets its value. When a counter's event and a write to it fall in the same core cycle, the write wins and the event is lost.

A write to CUTOFF or FORMAT takes effect for triangles accepted after the core performs it, and never changes a triangle already accepted. The core performs the access at an unspecified point between ``csr_req`` and ``csr_ack``. To place a format change between two particular triangles, the source must hold triangles back from the write's request until its acknowledge.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both are asserted asynchronously and released synchronously inside the builder. At power-up both resets are asserted, and ``rst_n`` is not released before ``reg_rst_n`` has been asserted. No port completes a transfer while the logic behind it is in reset. ``tri_ready``, ``tex_ready`` and ``omm_valid`` are 0 from the moment ``rst_n`` falls, and ``csr_ack`` is 0 from the moment either reset falls, until the reset has been released inside the builder.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Drops every triangle and word in flight and every partial tile, empties both tile buffers, and sets all registers and counters to their reset values. A register access during the reset waits, unacknowledged, and is performed after the reset. An access that was under way when the reset came is performed again afterwards, even if it had already been performed. The L2 request bus is not affected.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - Abandons the register access under way (the core performs it, or not, before ``reg_rst_n`` rises, and no acknowledge is given). Core work and register contents are not affected. The next access is performed normally.
   * - both
     - each at least its own minimum length, overlapping in any way
     - both effects, except that the register access under way is abandoned as for ``reg_rst_n`` alone

After a core reset the builder accepts triangles only once buffer 0 has been loaded, so the first accepted transfer is normally a texture beat. The first rising edge of ``clk`` after ``rst_n`` rises may already see ``tex_ready`` = 0. ``tex_ready`` is 1 no later than the 5th rising edge. After a register-domain reset, an access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. After either reset, an access is acknowledged within 16 ``reg_clk`` cycles of the later reset's release.

L2 request bus
--------------

The bus passes through one register stage. ``l2_out_valid`` and ``l2_out_data`` at each rising edge of ``clk`` equal ``l2_in_valid`` and ``l2_in_data`` at the previous edge, in every mode and through either reset. The stage has no reset, so its output is unknown until one clock edge after power-up.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is ignored. ``scan_out`` is 0 in the RTL and carries the chains after scan insertion. In the shift mode (``scan_en`` = 1, ``test_mode`` = 1, 100 MHz) each ``scan_in[i]`` reaches ``scan_out[i]`` through one chain of at most 1,000 flops. Bits 31:0 belong to the slices (8 chains each, ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se`` in that order) and bits 40:32 to the spine (nine chains).

Ordering and contention
-----------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - two lanes read windows in one bank
     - not visible at the ports; the words are the same and only the throughput and CONFLICT_STALLS change
   * - a register write during traffic
     - triangles accepted before the core performs it use the old value, those after it the new one
   * - a write to a counter and its event in one cycle
     - the write wins
   * - a tile fill against a buffer in use
     - the fill waits with ``tex_ready`` = 0, see Texture fill
   * - a switching triangle against a buffer not yet loaded
     - the triangle waits with ``tri_ready`` = 0
   * - a waiting triangle and the beat 127 that loads its buffer, at one edge
     - the triangle is not accepted at that edge, see Triangles and buffers
   * - a reset against a transfer
     - no transfer completes at or after the edge where the reset is seen asserted
   * - output held off (``omm_ready`` = 0)
     - the builder stops accepting triangles once its reorder buffer and slices are full; no word is lost

Performance
-----------

Peak rate is eight microtriangles per cycle for triangles of levels 3 to 6 whose microtriangles each cover texels of a single 4x4-aligned window, measured once the pipeline is full. The sustained mixed workload below must reach at least 3.0 microtriangles per cycle, measured from the first triangle accepted to the last word returned.

The sustained mixed workload is a seeded stream of 512 triangles over two tiles. Each triangle has a level L drawn uniformly from 2 to 6 and a microtriangle leg length uniform between 1 and 3 texels. Its longest edge is that length times 2^L, capped at 60 texels so that the triangle fits the tile. Because of the cap, level-6 microtriangles have legs of 0.5 to 0.94 texels, because a level-6 triangle of this shape with longer legs does not fit the tile. Its shape is a random triangle whose two other edges are 0.5 to 1.0 of the longest, rotated by a uniform angle and placed at a uniform position inside the tile. The format alternates every 128 triangles by a FORMAT write, starting from FORMAT's reset value, the cutoff is fixed, the texture port sends each next tile as soon as it is accepted with ``tex_valid`` always 1, and ``omm_ready`` is 1 in 90% of cycles at random. Triangles 0 to 255 use the first tile and triangle 256 has ``switch`` = 1. Vertices are rounded to the nearest Q8.8 value, the winding is random, the texels of both tiles are random bytes, and CUTOFF is 0x80.
