Moraine-RAST interface
======================

Moraine-RAST is seen from outside through five valid/ready links, the event
chain, the clock, the reset and the scan ports. This page gives every bit that
crosses them and the result of every case in which two requests meet on one
word or one resource. A testbench and a reference model can be written from
this page alone.

All links use the same handshake. A beat is transferred on a rising edge of
``clk`` at which both ``valid`` and ``ready`` are high. A sender holds its
beat steady from the cycle in which it raises ``valid`` until the transfer.
The block's own ``valid`` and ``ready`` outputs leave flip-flops, apart from
the reset gating described under Reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - The only functional clock, 1.06 GHz (943 ps).
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``.
   * - ``tiler_valid``, ``tiler_ready``, ``tiler_data``
     - in, out, in
     - 1, 1, 256
     - Packets from the tiler.
   * - ``quad_valid``, ``quad_ready``, ``quad_data``
     - out, in, out
     - 1, 1, 64
     - Surviving quads to the shader core.
   * - ``color_valid``, ``color_ready``, ``color_data``
     - in, out, in
     - 1, 1, 160
     - Shaded colors back from the shader core.
   * - ``l2_valid``, ``l2_ready``, ``l2_data``, ``l2_addr``, ``l2_last``
     - out, in, out, out, out
     - 1, 1, 128, 22, 1
     - Resolved tile to L2.
   * - ``chain_in``, ``chain_out``
     - in, out
     - 32, 32
     - Event and tile-sync chain of the core column.
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - Scan. All are 0 in functional operation.

Coordinates and samples
-----------------------

A tile is 16 x 16 pixels and holds 64 quads of 2 x 2 pixels. Quad ``q`` has
``qx = q[2:0]`` and ``qy = q[5:3]``, so quads are numbered row by row.
Pixel ``k`` of a quad is 0 top left, 1 top right, 2 bottom left and 3 bottom
right, at pixel column ``px = 2 qx + k[0]`` and row ``py = 2 qy + k[1]`` of
the tile. The y axis points down.

Positions inside a tile are counted in sixteenths of a pixel from the tile's
top left corner, so the tile spans 0 to 255 on each axis. Each pixel has four
samples on the standard rotated grid.

.. list-table::
   :header-rows: 1

   * - Sample
     - Offset in the pixel (x, y)
     - Offset from the pixel centre
   * - 0
     - (6, 2)
     - (-2, -6)
   * - 1
     - (14, 6)
     - (6, -2)
   * - 2
     - (2, 10)
     - (-6, 2)
   * - 3
     - (10, 14)
     - (2, 6)

Sample ``s`` of pixel ``k`` in quad ``q`` lies at ``X = 16 px + sx(s)`` and
``Y = 16 py + sy(s)``. In every 16-bit coverage field of this page that sample
is bit ``4k + s``. Samples 0 and 1 of a pixel form pair 0, samples 2 and 3
form pair 1.

Tiler packets
-------------

Each packet starts with a beat whose bits 3:0 give its type. Fields are
unsigned unless marked signed (two's complement). Bits 255:239 of every beat
are reserved and must be 0 (see Protocol errors). Other bits that no field
uses are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - TILE_BEGIN
     - 1
   * - 2
     - STATE
     - 1
   * - 3
     - TRIANGLE with a constant depth
     - 1
   * - 4
     - TRIANGLE with a depth plane
     - 2
   * - 5
     - TILE_END
     - 1
   * - 0, 6 to 15
     - unknown: the beat is dropped and the error event is raised
     - 1

TILE_BEGIN opens a tile and gives its clear values.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:4
     - tile x (0 to 255)
   * - 19:12
     - tile y (0 to 255)
   * - 43:20
     - clear depth, D24 unorm
   * - 51:44
     - clear stencil
   * - 83:52
     - clear color, RGBA8 (R in 59:52, G, B, A in 83:76)

STATE sets the depth, stencil and blend state for the triangles that follow
it. It stays in force across tiles until the next STATE or a reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - After reset
   * - 6:4
     - depth function
     - 7 (ALWAYS)
   * - 7
     - depth write enable
     - 1
   * - 10:8
     - stencil function
     - 7 (ALWAYS)
   * - 18:11
     - stencil reference
     - 0
   * - 26:19
     - stencil read mask
     - 0xFF
   * - 34:27
     - stencil write mask
     - 0xFF
   * - 37:35
     - stencil op on stencil fail
     - 0 (KEEP)
   * - 40:38
     - stencil op on depth fail
     - 0 (KEEP)
   * - 43:41
     - stencil op on pass
     - 0 (KEEP)
   * - 44
     - blend enable
     - 0

A test is turned off by the function ALWAYS, depth writes by the write
enable, and stencil updates by a write mask of 0 or KEEP ops.

TRIANGLE carries the triangle's three edges, its quad bounding box and its
primitive tag in the first beat. Type 3 gives a constant depth in the first
beat. Type 4 ignores that field and sends a second beat with the depth plane.
The second beat has no type field.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 6:4
     - bounding box first quad column ``qx0``
   * - 0
     - 9:7
     - first quad row ``qy0``
   * - 0
     - 12:10
     - last quad column ``qx1``
   * - 0
     - 15:13
     - last quad row ``qy1``
   * - 0
     - 31:16
     - primitive tag
   * - 0
     - 61i+48:61i+32
     - edge i (0 to 2), ``A``, signed 17 bits
   * - 0
     - 61i+65:61i+49
     - edge i, ``B``, signed 17 bits
   * - 0
     - 61i+92:61i+66
     - edge i, ``C``, signed 27 bits
   * - 0
     - 238:215
     - constant depth ``Z``, D24 unorm (type 3 only)
   * - 1
     - 39:0
     - ``Z0``, signed 40 bits with 8 fraction bits
   * - 1
     - 71:40
     - ``DZX``, signed 32 bits with 8 fraction bits
   * - 1
     - 103:72
     - ``DZY``, signed 32 bits with 8 fraction bits

Type 3 is the same as type 4 with ``Z0 = Z * 256`` and ``DZX = DZY = 0``.

TILE_END closes the tile. The block finishes every quad of the tile and then
writes the resolved tile to L2.

Protocol errors
~~~~~~~~~~~~~~~

A TRIANGLE or TILE_END while no tile is open, and a TILE_BEGIN while a tile is
open, are dropped and raise the error event. A TRIANGLE of type 4 counts as one
packet, so its second beat is never read as a type. STATE is accepted whether
or not a tile is open.

A beat accepted with any reserved bit set (``tiler_data[255:239]``) raises
the error event, at the same latency after its transfer as the other tiler
errors, and is otherwise taken as if those bits were 0. This holds for every
beat, the second beat of a type-4 TRIANGLE included. One beat raises one
error at most, so an unknown or refused beat with reserved bits set still
gives a single pulse. A type-4 TRIANGLE outside a tile raises its error on
its first beat, and a reserved bit on its second beat raises one more.
Beats offered during reset are not accepted and raise nothing. Releases up
to 1.2 ignore the reserved bits.

Setup precision
~~~~~~~~~~~~~~~

The tiler works in screen coordinates of 12 integer and 4 fraction bits (a
screen of up to 4096 x 4096 pixels, which is 256 x 256 tiles). It translates
each edge to the tile's corner before sending it.

* ``A = y0 - y1`` and ``B = x1 - x0`` are differences of two 16-bit
  coordinates, so they need 17 signed bits.
* Inside a tile, ``|A X + B Y|`` is below ``2 * 65535 * 255 < 2^25``. A value
  of ``C`` at or beyond ``2^25`` in magnitude gives the same sign everywhere in
  the tile, so the tiler saturates ``C`` to the 27-bit signed range without
  changing any result. The sum ``A X + B Y + C`` then fits 28 signed bits.
* Depth is D24 with 8 fraction bits in the plane. ``DZX`` and ``DZY`` are the
  depth change per sixteenth of a pixel and fit 32 signed bits. ``Z0`` is the
  plane's value at the tile corner, which can lie far outside the D24 range
  for a steep triangle, so it gets 40 bits. The sum at any sample fits 42
  signed bits.
* The first beat then holds 4 + 12 + 16 + 3 x 61 + 24 = 239 bits, and the
  plane 104 bits of the second beat.

Rasterization
-------------

The block tests the quads of the bounding box, ``qx0 <= qx <= qx1`` and
``qy0 <= qy <= qy1``, in quad order. A bounding box with ``qx0 > qx1`` or
``qy0 > qy1`` holds no quad. Quads outside the bounding box are never covered,
whatever the edges say.

For each edge, ``E = A X + B Y + C`` at the sample. The sample is inside the
edge when ``E > 0``, or when ``E = 0`` and the edge is a top or left edge,
which is ``A > 0``, or ``A = 0`` and ``B > 0``. A sample is covered when it is
inside all three edges. The tiler orients the edges so that the inside is
positive.

The depth at a covered sample is ``(Z0 + DZX X + DZY Y) >>> 8`` (arithmetic
shift, which rounds toward minus infinity), clamped to 0 and ``2^24 - 1``.

Depth and stencil
-----------------

The block keeps a D24 depth and an 8-bit stencil for every sample of the tile.
At TILE_BEGIN every sample reads as the tile's clear depth and clear stencil.
Triangles are applied in packet order, and inside a triangle each sample is
tested once. For each covered sample, with stored depth ``Zs``, stored stencil
``Ss`` and the state in force for the triangle:

1. Stencil test: ``(ref & read_mask) FUNC (Ss & read_mask)``.
2. Depth test: ``Z FUNC Zs``, with the sample's interpolated depth ``Z``.
3. If the stencil test fails, op ``sfail`` updates the stencil. If it passes
   and the depth test fails, op ``zfail`` does. If both pass, op ``zpass``
   does, the depth becomes ``Z`` when depth writes are enabled, and the sample
   survives.
4. The new stencil is ``(Ss & ~write_mask) | (op result & write_mask)``.

.. list-table::
   :header-rows: 1

   * - Code
     - Function (passes when)
     - Stencil op result
   * - 0
     - NEVER
     - KEEP: ``Ss``
   * - 1
     - LESS: left < right
     - ZERO: 0
   * - 2
     - EQUAL
     - REPLACE: ``ref``
   * - 3
     - LEQUAL
     - INCR: ``Ss + 1``, held at 255
   * - 4
     - GREATER
     - DECR: ``Ss - 1``, held at 0
   * - 5
     - NOTEQUAL
     - INVERT: ``~Ss``
   * - 6
     - GEQUAL
     - INCR_WRAP: ``Ss + 1`` modulo 256
   * - 7
     - ALWAYS
     - DECR_WRAP: ``Ss - 1`` modulo 256

Uncovered samples are neither tested nor changed.

Quads to the shader
-------------------

Each tested quad with at least one surviving sample is sent once on the quad
link, in the order in which quads were tested.

.. list-table::
   :header-rows: 1

   * - ``quad_data`` bits
     - Field
   * - 7:0
     - tile x
   * - 15:8
     - tile y
   * - 21:16
     - quad
   * - 37:22
     - surviving samples (bit ``4k + s``)
   * - 53:38
     - primitive tag
   * - 54
     - blend enable of the triangle's state
   * - 63:55
     - 0

At most 64 quads are outstanding at the shader core after any edge, counted
from the quad's transfer to the transfer of its color return. The block holds back rather than
exceed this.

Colors from the shader
----------------------

The shader core returns exactly one color beat for each quad, in the order in
which the quads were sent.

.. list-table::
   :header-rows: 1

   * - ``color_data`` bits
     - Field
   * - 32k+31:32k
     - color of pixel k, RGBA8 (R in the low byte)
   * - 133:128
     - quad, echoed
   * - 134
     - blend enable, echoed
   * - 150:135
     - color write mask (bit ``4k + s``), a subset of the surviving samples
   * - 159:151
     - ignored

The block writes the samples of the write mask and no others, and trusts the
echoed fields. A pixel's color goes to each of its samples in the mask.

The tile keeps an RGBA8 color for every sample, which reads as the tile's
clear color until it is first written. With blend enable 0 a written sample
takes the returned color. With blend enable 1 it takes the source-over blend
of the returned color ``s`` over its stored color ``d``:

* ``R = div255(sR sA + dR (255 - sA))``, and the same for G and B
* ``A = sA + div255(dA (255 - sA))``
* ``div255(x) = floor((x + 127) / 255)``, for ``0 <= x <= 65025``, which is
  ``x / 255`` rounded to nearest (a tie cannot occur)

Color returns take effect in the order in which they are transferred, each as
if it were finished before the next began.

A color return transferred on an edge before which no quad is outstanding is
accepted, writes nothing and raises the error event.

Resolve and L2
--------------

Once TILE_END has been accepted and every quad of the tile has returned and
been written, the block writes the tile to L2 as 64 beats, one for each quad
in quad order. Each resolved channel is the rounded mean of the pixel's four
samples, ``(c0 + c1 + c2 + c3 + 2) >> 2``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - ``l2_data``
     - 32k+31:32k
     - resolved pixel k of the quad, RGBA8
   * - ``l2_addr``
     - 5:0
     - quad
   * - ``l2_addr``
     - 13:6
     - tile x
   * - ``l2_addr``
     - 21:14
     - tile y
   * - ``l2_last``
     -
     - 1 on the beat of quad 63, and 0 while ``l2_valid`` is low

The block offers at most one beat every two cycles, so a tile takes at least
128 cycles. Once TILE_END has been transferred, ``tiler_ready`` stays low until
the tile's last L2 beat has been accepted, so the next TILE_BEGIN (or any other
packet) waits at the port. A TILE_END that is a protocol error does not close
the port.

Event chain
-----------

``chain_out`` is registered once from ``chain_in`` and the block's own four
event bits.

.. list-table::
   :header-rows: 1

   * - ``chain_out`` bits
     - Contents
   * - 31:4
     - ``chain_in[27:0]`` of the previous cycle
   * - 0
     - tile done: high for one cycle for each tile whose last L2 beat is accepted
   * - 1
     - error: high for one cycle after each cycle with an error
   * - 2
     - tile open: high from TILE_BEGIN to the tile's last L2 beat
   * - 3
     - quads outstanding: high while a quad sent on the quad link has not returned

Event bits follow the transfer that causes them by one to five cycles. Two
errors in one cycle give one error pulse. Bits 31:4 have no reset, so a block held in reset still
passes the events of the cores north of it. At the south end of a column of
eight, bits ``4i+3:4i`` come from the core ``i`` places north of the last.

Throughput
----------

Depth and stencil take one sample pair of all four pixels a cycle, so a fully
covered quad takes two cycles and a fully covered tile 128. The testbench
measures this with one triangle that covers a whole tile, and a shader core
that holds ``quad_ready`` low for one cycle after each quad it takes and
returns its colors. The figure
``depth_tile_cycles`` is the number of cycles from the first to the last quad
transfer of that tile, plus 2. Blending takes ``16 / BLEND_LANES`` cycles a
quad, and the resolve 128 cycles a tile.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two depth ops on one word, 1 to 4 cycles apart, from overlapping
       triangles
     - The later op sees the earlier op's result, as in the sequential order
       of Depth and stencil. Nothing stalls.
   * - Two color returns on one sample, closer than the blend pipeline, at 2,
       4 or 8 lanes
     - The later blends over the earlier's result. ``color_ready`` may fall
       while the earlier write lands.
   * - STATE behind triangles still in flight
     - Earlier triangles keep the old state. ``tiler_ready`` may fall until
       they have been tested.
   * - Blend enable changed between quads that are at the shader
     - Each return uses the echoed blend enable, so no wait.
   * - TILE_END with quads at the shader or in the quad queue
     - The resolve waits for every return and its write.
   * - TILE_BEGIN during the drain or the resolve
     - Waits at the port, with ``tiler_ready`` low from the transfer of
       TILE_END until the last L2 beat is accepted.
   * - Color return with nothing outstanding, also during the resolve
     - Accepted, nothing written, error event.
   * - Unknown packet type, or a protocol error
     - Dropped, error event, block state unchanged.
   * - Reserved bit set in an accepted beat
     - Taken as if the bit were 0, error event, one pulse for the beat.

Reset
-----

``rst_n`` low resets the whole block, apart from ``chain_out[31:4]``. It must
stay low for at least 8 rising edges of ``clk``, and ``clk`` must run
throughout. The block is in reset from the second rising edge after ``rst_n``
falls until the second rising edge after it rises.

While the block is in reset, ``tiler_ready``, ``color_ready``, ``quad_valid``
and ``l2_valid`` are low, so no transfer completes. A transfer on the edge at
which the block enters reset completes and is lost with the work in flight,
its events included. Work in flight is lost.
After reset no tile is open, the state is that of the STATE table, nothing is
outstanding, and ``tiler_ready`` and ``color_ready`` are high, so a transfer
can complete on the first edge after the block leaves reset. The tiler starts
again with TILE_BEGIN, and the shader core drops every quad of the block that
it holds and returns none of them.

Scan
----

In functional operation ``test_mode`` and ``scan_en`` are 0. Sixteen scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. Each flip-flop of a chain
inverts (the scan cell has only an inverted output), so a chain of ``n`` cells
returns its input inverted when ``n`` is odd.
