Moraine-RAST specification
==========================

Moraine-RAST is the 4x multisample rasterizer and tile sample buffer of one
shader core. It takes triangle setup and state from the tiler, walks a 16 x 16
pixel tile in 2 x 2 quads, tests depth and stencil, sends surviving quads to
the shader core, blends the returned colors into the tile and resolves the
finished tile to L2. The GPU places it eight times, abutted in a column beside
the core stack. It is built in ASAP7 for 1.06 GHz (943 ps) at the slow corner
(SS, 0.63 V, 100 C), from about 50,000 cells and eight 128 x 64 masked 1R1W
register-file macros.

What is seen at the ports is specified in the interface description. This page
describes how the block is built: its units, memories, pipeline, clocking,
floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Work
   * - ``moraine_rast``
     - Top level. Reset synchronizer, reset gating of the four handshake
       outputs and ``l2_last``, unit wiring.
   * - ``rast_input``
     - Tiler port register, packet decode, STATE and tile registers, protocol
       errors. Holds STATE until earlier triangles have left the depth
       pipeline and TILE_BEGIN until the previous tile is resolved.
   * - ``rast_raster``
     - Triangle setup (edge and depth values at sample 0 of the first quad),
       then the walk of the bounding box: one quad tested a cycle, 16 samples
       against three edges, depth interpolated for the issued pair, one
       sample-pair op issued a cycle.
   * - ``rast_depth``
     - Four depth macros, 512 depth word flags, eight depth and stencil lanes
       with forwarding, and the assembly of each quad's surviving samples.
   * - ``rast_quad_out``
     - Quad FIFO, the quad port register, the 64-quad credit count and the
       count of quads outstanding at the link.
   * - ``rast_blend``
     - Color port register, stray-return check, four color macros, 512 color
       word flags and ``BLEND_LANES`` blend lanes with hazard forwarding.
       Lends the color macros' read ports to the resolve.
   * - ``rast_resolve``
     - Reads each quad's eight color words, averages the samples and drives
       the L2 port register.
   * - ``rast_tile_ctrl``
     - Starts the resolve once the tile has drained.
   * - ``rast_chain``
     - Event bits and the registered chain.
   * - ``rast_sram_128x64``, ``rast_clock_gate``, ``rast_reset_sync``
     - Wrappers for the macro, the integrated clock gate and the reset
       synchronizer.

Size
----

The plan counted 47,000 cells before the RTL was written. The table gives
the synthesized cells of release 1.1 (run M11) at 2 blend lanes. With the
eight macros in the depth and blend rows they add up to 50,936, which
sign-off counts as 50,928 cells without the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - ``rast_raster``
     - 12,000
     - 17,401
   * - ``rast_depth``
     - 12,000
     - 13,329
   * - ``rast_blend``
     - 15,000 at 4 lanes
     - 10,986
   * - ``rast_resolve``
     - 3,500
     - 5,406
   * - ``rast_input`` and ``rast_tile_ctrl``
     - 3,000
     - 2,404
   * - ``rast_quad_out``, ``rast_chain``, reset and top level
     - 1,500
     - 1,410

The raster's planned 12,000 was an estimate made before its arithmetic was
known, and 17,401 is now its planned size. A quad needs 48 edge signs and 8
depths every cycle, which takes about 1,050 bits of adders and 36 carry
chains of 20 bits, and ABC maps them at 6 to 13 cells a bit to meet 943 ps.
Three redesigns of the raster (runs A1 to A3) and two synthesis settings
came no lower than this.

Memories
--------

Depth macro ``k`` and color macro ``k`` hold pixel position ``k`` of every
quad. Word ``2 q + pair`` holds the two samples of the pair, sample
``2 pair`` in bits 31:0 and sample ``2 pair + 1`` in bits 63:32. A depth
sample is D24 in bits 31:8 and stencil in bits 7:0. A color sample is RGBA8
with R in the low byte.

The 1,024 word flags are flip-flops, one for each word of the eight macros. A
set flag means that the word holds this tile's values. A clear flag means that
both samples still read as the clear values, whatever the macro holds.
TILE_BEGIN clears all flags in one cycle, so a new tile needs no macro clear.
The depth unit owns the depth flags and the blend unit the color flags.

Raster pipeline
---------------

The raster turns each triangle descriptor into sample-pair ops for the depth
unit, one op a cycle. Edge values are in sixteenths of a pixel (28 bits) and
depth values carry 8 fraction bits (42 bits). Every value is tracked at
sample 0 of a quad's top left pixel, at (6, 2) sixteenths, so the other
samples and pixels are fixed offsets of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Setup
     - Two passes through one six-input adder for each of the three edges and
       the depth: C + A (32 qx0 + 6) + B (32 qy0 + 2) less the top-left bias,
       and Z0 + DZX (32 qx0 + 6) + DZY (32 qy0 + 2). The descriptor stays in
       the input unit until the walk takes it.
   * - Walk
     - The quad position, the edge and depth values of the quad and of its
       row start, and the triangle's A, B, A + B, DZX, DZY, tag and box,
       copied from the descriptor when the triangle starts. Moving right
       adds 32 A, a new row adds 32 B to the row start.
   * - Sample test
     - 48 edge signs from the walk register: each edge at the four pixel
       corners (0, 16 A, 16 B, 16 A + 16 B) plus the sample offsets (0, 0),
       (8, 4), (-4, 8) and (4, 12). The four sample depths of the top left
       pixel. Registered as the tested quad, with the triangle's DZX, DZY and
       tag copied at its first quad.
   * - Op register
     - The issue decision, then the pixel offsets (0, DZX, DZY, DZX + DZY, in
       units of 16) added to the two sample depths of the chosen pair, and
       the clamp of ``(Z0 + DZX X + DZY Y) >>> 8`` to 0 and 2^24 - 1.
       A quad with coverage in both pairs takes two cycles here.

The walk starts the next triangle in the cycle in which the last quad of the
current one moves on, if its setup is done, so a triangle of one quad takes
three cycles, of type 3 or 4. The input unit loads a type-4 descriptor only
once its plane beat is in the skid buffer or on the port, and then loads the
edges from the head register and the plane from that beat in the same cycle.
A descriptor with an empty box is taken at once, with no setup.
The top-left rule is a bias of -1 on every edge that is neither a top nor a
left edge (A < 0, or A = 0 and B <= 0), so a sample is inside when all three
sums are at least 0.

The sample offsets fit in 21 bits and the pixel offsets in 22. The sign of a
corner value plus a sample offset therefore needs only the 20-bit carry of the
low bits and the corner's high byte, plus or minus one, so each of the 36
offset sums has a 20-bit carry chain. The pixel depth offsets are multiples of
16, so the tested depths keep bits 41:4.

Depth update path
-----------------

Overlapping triangles hit the same depth word in consecutive cycles, so the
update path has a fixed length and forwards instead of stalling. Cycle 0 is
the raster's op register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Read address ``{quad, pair}`` to the four depth macros. Flag read
       address.
   * - 1
     - Macro read. Read data registered at once, with the flags, depths and
       coverage of the op.
   * - 2
     - Forward select, 24-bit compare, stencil test and op, write-mask merge.
       Result registered.
   * - 3
     - Masked write to the depth macros and flag update. The write lands on
       the edge that ends cycle 3.

An op issued ``d`` cycles after another op on the same word reads a stale word
and a stale flag for ``d`` = 1, 2 and 3, because the macro's read on the edge
of a write returns the old word. For each sample the op must see the first of
these that applies:

1. the youngest in-flight result whose write mask covers the sample,
2. the clear depth and stencil, where the word's registered flag is clear,
3. the registered read data.

The work is split so that cycle 2 holds a single select. In cycle 1 the ops
two and three ahead already sit in the result register and the delay register
behind it, so their samples are merged with the read data or the clear value
there (a 2:1 priority, then the flag). The stencil increment and decrement of
the merged sample and its byte-wise depth compares are formed in cycle 1 as
well, because their carry chains would not fit behind the cycle 2 select. The
op one ahead is still in cycle 2 during our cycle 1, and during our cycle 2 its
result is in the result register. Its write keeps either its own depth or the
one it read, so our cycle 1 compares against both, and cycle 2 picks the
result register's sample where its mask covers ours and the merged sample
otherwise. The address matches against the ops ahead are registered at the end
of cycle 0, so cycle 1 only masks them with the write masks.

An op first touches a word when the flag is clear and no in-flight result
covers it. It then writes the whole word, with the clear value in a sample
that it does not update. Otherwise it writes only its covered samples. Nothing
stalls cycles 1 to 3 once an op is issued.

Internal interfaces
-------------------

All unit signals are active high and registered at their source unless noted.
``reset`` is the synchronized reset, synchronous and active high.

Raster to depth (cycle 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``op_valid``
     - 1
     - an op is issued this cycle; the depth unit never stalls it
   * - ``op_quad``, ``op_pair``
     - 6, 1
     - word address ``{op_quad, op_pair}``
   * - ``op_coverage``
     - 8
     - covered samples, bit ``2k + j`` for sample ``2 pair + j`` of pixel k
   * - ``op_depth``
     - 192
     - interpolated and clamped depth, sample ``2k + j`` in bits
       ``24(2k+j)+23 : 24(2k+j)``
   * - ``op_last``
     - 1
     - last op of the quad (a quad has one op for each pair with coverage)
   * - ``op_tag``
     - 16
     - primitive tag

Two timing contracts hold between the raster and its neighbours, and
assertions in ``rast_raster`` check them in every simulation:

.. list-table::
   :header-rows: 1

   * - Contract
     - Why
   * - ``issue_last`` is high exactly one cycle before ``op_valid`` and
       ``op_last``, and every ``op_valid`` with ``op_last`` follows one.
     - The quad output unit counts a quad from ``issue_last`` through the op
       register and the three depth stages when it forms ``issue_allowed``,
       which keeps the quad FIFO at 8 entries and the shader at 64 quads. A
       stage added behind the issue decision would change that count.
   * - ``raster_idle`` is low while the setup, the walk, the tested quad or
       the op register holds work, and it only falls after a descriptor is
       presented.
     - The input unit takes STATE and the tile control starts the resolve on
       it.

The depth unit answers each quad three cycles after its last op, with
``out_valid`` for one cycle, ``out_quad``, ``out_coverage`` (16 surviving
samples, bit ``4k + s``, possibly all 0), ``out_tag`` and ``out_blend`` (the
blend enable of the state). ``depth_idle`` is high when no op is in cycles 1
to 3.

Shared registers from the input unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``state_depth_func``, ``state_depth_write``, ``state_stencil_func``,
``state_stencil_ref``, ``state_stencil_read_mask``,
``state_stencil_write_mask``, ``state_op_sfail``, ``state_op_zfail``,
``state_op_zpass`` and ``state_blend_enable`` change only while the raster
and depth units are idle. ``tile_x``, ``tile_y``, ``clear_depth``,
``clear_stencil`` and ``clear_color`` change only at TILE_BEGIN, when
``tile_begin`` pulses for one cycle and both units clear their flags.

Quad output and color return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad output unit pushes each depth answer with any surviving sample into
the quad FIFO and counts it against the 64-quad credit. It gives the raster
``issue_allowed``, which is low when the FIFO could not take every quad that
might still leave the depth pipeline or the credit is used up. It also counts
quads transferred on the link and not yet returned, and gives
``link_outstanding_zero``.

The blend unit takes ``color_data`` into its port register. A return accepted
while ``link_outstanding_zero`` is high is a stray: it pulses
``color_stray`` and writes nothing. Any other pulses ``color_return``, which
ends the quad's credit and its link count. ``blend_idle`` is high when the
port register and the blend pipeline are empty and every write has landed.

Resolve
~~~~~~~

The resolve borrows the color macros' read ports only while the blend unit is
idle. It drives ``resolve_read_valid`` and ``resolve_read_address``, and the
blend unit returns the four words in ``resolve_read_data`` (macro ``k`` in
bits ``64k+63 : 64k``) with their flags in ``resolve_read_flags``, both valid
in the cycle after the read. ``resolve_done`` pulses when the last L2 beat is
accepted.

Tile control
~~~~~~~~~~~~

``resolve_start`` pulses once TILE_END has been accepted and the raster and
depth units are idle, the quad FIFO and its port register are empty, no quad
is counted against the credit, and ``blend_idle`` is high.

Clocks and reset
----------------

``clk`` is the only clock. Register groups that idle for long stretches run
behind ``rast_clock_gate`` instances (flag banks, blend pipeline, resolve,
raster setup, walk and tested quad), each gate driving at least 32 flip-flops. A gate's enable
includes ``reset``, so that synchronous resets reach gated registers. The
test enable of every gate is ``scan_en``.

``rst_n`` passes through the two-stage ``rast_reset_sync``, whose assertion
and release are both synchronous. The block has no asynchronous reset, so
every flip-flop is an ordinary scan flip-flop. The synchronized reset drives
the synchronous resets and gates ``tiler_ready``, ``color_ready``,
``quad_valid`` and ``l2_valid`` after their registers. ``l2_last`` gets the
same gate, because it must read 0 whenever ``l2_valid`` is low.

Timing budgets
--------------

The block is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates on cells and nets, 28 ps of setup and 10 ps of hold uncertainty, and
hold also at the fast corner. The macros have only a typical timing view, so
they carry a 10% derate and every figure that rests on them is an estimate.
The derate applies to their delays and to their setup and hold checks, so the
50 ps setup and hold of a macro input are both timed as 55 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Left for logic and wire
   * - Register to register
     - 943 - 28 uncertainty, less 5% late derate and about 30 ps of setup
     - about 840 ps
   * - Macro read to register
     - 218 ps clock to data, 240 ps with the 10% derate
     - about 600 ps, so read data is registered at once
   * - Register to macro write
     - 50 ps setup and hold, 55 ps each derated
     - about 790 ps
   * - West input to register
     - 943 - 470 budget - 28, less derate and setup
     - about 380 ps, so boundary registers sit beside the pins
   * - East input to register
     - 943 - 330 budget - 28, less derate and setup
     - about 540 ps

The tightest fixed stage is cycle 2 of the depth update path: a forward
select, a 24-bit compare, the stencil test and op and the write-mask merge, in
about 15 gate levels. The blend multiply and divide take two stages.

Port budgets count from the mean clock arrival at the registers, so a change
of insertion delay moves every port path together.

Floorplan
---------

The data path splits by pixel position, and pixel ``k`` uses only depth macro
``k`` and color macro ``k``. The block is therefore four horizontal slices
between two macro walls, with a shared front end on the west side.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width
     - Contents
   * - West column
     - about 28 um
     - tiler port, packet decode, raster, depth interpolation, tile control,
       L2 port, reset synchronizer, chain registers
   * - Depth wall
     - 8.36 um
     - the four depth macros abutted in one column, pins facing east
   * - Center
     - about 50 um
     - slice ``k``: depth lanes and flags of pixel ``k`` at the depth macro's
       pins, blend lane and color flags at the color macro's pins, resolve
       lane, quad and color link registers at its east side
   * - Color wall
     - 8.36 um
     - the four color macros abutted in one column, pins facing west
   * - East strip
     - about 3 um
     - port buffers of the shader links

Each macro is 8.36 um by 33.6 um, so a wall of four is 134.4 um high. Both
walls end at the north edge, on the last M4 track inside the core, so that
their pins sit on tracks, pixel 0 at the north. The die is a rectangle 1.5
times as high as it is wide, because integration places the die and not the
core. The core is sized so that the synthesized cells with their scan twins
and the eight macros fill at most 56% of it. The die then adds the 1.08 um
margin and takes the height to 1.5 times the width in whole sites. The
outline was frozen with the RTL at 583 rows, which the frozen netlist fills
to 55.9%:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 106.38 um
     - 159.57 um
     - 16,975.1 um2 (height/width 1.5000)
   * - Core
     - 104.22 um (1,930 sites)
     - 157.41 um (583 rows)
     - 16,405.3 um2

For example, the frozen netlist holds 6,931.7 um2 of cells with their scan
twins and 2,247.2 um2 of macros, which need a core of 16,390.9 um2 at 56%.
Whole rows and sites round that up to 583 rows and a core of
16,405.3 um2. Release 1.0 divided by 56% to get the die instead, which left
its core 56.3% full at 20,159.3 um2 of die.

The core sits 1.08 um inside the die on every side. A core lower than
134.4 um would need a new wall plan, not a split of the walls.

The tiler pins sit on the upper west edge, ``clk``, ``rst_n`` and the test
pins at mid-height, and ``l2_data`` for pixel ``k`` beside slice ``k``. The
quad link sits on the upper east edge and ``color_data`` for pixel ``k``
beside slice ``k``. ``chain_in`` on the north edge and ``chain_out`` on the
south edge are on M5 at the same x offsets in the west column, so abutted
instances connect with no routing. Signals use M1 to M7 and pins M4 to M7.

Power grid
----------

M1 and M2 carry the rails. M5 straps cross the macros to reach their M4 supply
pins. An M8 and M9 mesh spans the block, and its M9 straps run to the north
and south edges, where they are the block's supply pins and join those of the
abutted neighbours. The walls draw most of the power, so the M9 pairs are
placed from them: one pair is centred on each wall, and the pitch is the one
nearest 21.6 um that fits a whole number of pairs between the two centres
(21.096 um at the 1.1 outline).

Rows stop at the macro keep-outs, and with the 5.4 um M5 pattern alone the
rail ends there lay up to 4.6 um from a strap and were fed from one side
only. At the depth wall's pin side the nearest pair fell inside the
keep-out. The macro clock taps and the hold cells of the macro inputs sit on
those ends, and in release 1.2.1 the worst drop (13.7 mV on VSS) was at the
end of one of them. From release 1.3 every keep-out edge has an M5 pair of
its own, 0.1 um inside the rows, with vias to every rail it crosses. The M8
straps are at 10.8 um, half the M9 pitch, because the color wall sits on the
last M9 pair and at 21.6 um its M7 straps carried the macro current up to
10.8 um to reach M8.

Static drop is judged at the typical corner, fed at the M9 pins, with 2.5 mW
for each macro added to what its typical view gives. The block's limit is 2%
of the supply on each rail, and the target from release 1.3 is 1.5%. The
GPU's own grid above the M9 straps has a share of its own,
since the drops of the two levels add.

Clock tree
----------

The tree targets 350 ps of insertion delay and 80 ps of skew at every corner,
with skew taken over every sequential sink, macro clock pins included. Clock
wires are estimated on M5 and routed on M5 to M7. The tree is built from
BUFx12 in SLVT. An LVT tree was tried first and came out at 329 to 416 ps at
SS, about ten stages of 40 ps each, so the SLVT buffers are needed to meet the
insertion target. The flip-flops stay LVT. The 55 clock gates sit under a
tree of their own, and the builder delays the free register tree to match
the branches behind them. At full weight that delay overshot by about 30 ps,
so it is taken at 70%.

The builder places some leaf buffers at their branch points rather than
beside their flip-flops, and can hang a flip-flop on a distant leaf. Either
gives a long leaf wire and a slow clock edge. In run M24 a leaf buffer of
the raster sample stage's gated tree stood 57 um from the middle of its
15 flip-flops, and 25 clock pins saw up to 77 ps of slew at TT against the
60 ps limit. After the tree is built, every leaf buffer more than 30 um from
the middle of its flip-flops moves there with its dummy loads (nine in run
P22), and then every flip-flop still more than 30 um from its leaf buffer
moves to the nearest leaf of the same tree. On the tree stage's estimated
wires the worst clock slew at TT fell from 68.4 ps to 36.3 ps (runs M24 and
P22), and sign-off read 36.8 ps in run M25, against 77.1 ps in M24.

The macro clock pins are taken off the net before the tree is built. Each
macro then gets a BUFx12 beside its clock pins, and its input is tapped from
the free tree (never behind a clock gate) at the net whose arrival puts the
macro a set lead ahead of the latest flip-flop. The free tree's nets come in
steps of a buffer stage, and a near one with the right arrival is often
missing, so every net of the free tree is a candidate. A candidate's cost is
its arrival error plus 0.1 ps for each micron from the macro to the net's
nearest pin. The wire to a far tap changes the buffer's delay, so four rounds
each try a new tap for every macro and the macro keeps the one that came
nearest the target. The early macro clock covers the macros' input hold
(50 ps, 55 ps with the derate) at every corner, in place of about four hold buffers on each of the 1,152
macro inputs, and the offset counts inside the 80 ps skew.

Skew over all sinks is the latest flip-flop less the earliest macro, so the
lead sets it. Up to release 1.2.1 the taps were aimed 40 ps ahead of the
flip-flops' mean, and the skew at SS (76.9 ps) was the spread of the
flip-flops above their mean plus that lead plus whatever the taps missed by.
From release 1.3 the target is 72 ps ahead of the latest flip-flop on the
extracted wires at SS, and the ECO stage slows any tap that lands more than
3 ps ahead of it, which bounds the skew at SS near 75 ps. The taps are
chosen on estimated wires, on which they came out 9 ps earlier on average
than after extraction (run M18), so the tree stage aims them 63 ps ahead.
The trim takes the fastest of nine buffers (BUFx12, BUFx10 and BUFx8, each
in SLVT, LVT and RVT, steps of 8 to 10 ps at SS) that puts the tap no
earlier than allowed, with at most 65 ps of slew at the macro clock pins at
SS. A Vt swap keeps its wires, and a change of drive is legalized and
routed again. The FF hold round after the trim repairs the macro inputs.

One flip-flop is clocked early on purpose. The raster setup's pass register
(``second_pass``) selects the operands of all four start-value adders, 756
bits behind about 150 ps of buffers, and the start registers that it loads
sit behind the setup clock gate, on a branch that leaves the free tree at
the clock port. The two clock paths then share nothing, so the 5% derate
applies to both in full, and in run M20 these paths missed setup at SS by
15.6 ps on extracted wires. Once the tree is built, the pass register moves
to the free-tree net within 30 um whose loads see the clock about 35 ps
before its own leaf (33 ps in run P21). It still sits between the macros and
the latest flip-flop, so the skew over all sinks is unchanged. Its inputs
had about 290 ps of setup to spare after the tree, and hold from it at FF
was at least 32 ps on the global routes (both run P21).

Hold is repaired after the tree with 2 ps of margin and again on the global
routes with 7 ps, which covers what 99% of the endpoints lost from the global
route's estimate to the extracted wires (run V8). Input ports are repaired
there against 20 ps, because a path from a port counts from the mean clock
arrival and keeps none of the cancellation of a register-to-register path when
extraction moves the register's clock. The chain's input registers, at the far
corner of the tree, lost up to 20 ps that way. Macro inputs are repaired
there against 17 ps, since extraction took up to 10.4 ps from them (run V8)
and hold cells added at the crowded macro pin faces after detailed routing
are slow to route. What remains after detailed routing is repaired by the
ECO stage on the extracted database, one corner at a time. From release 1.3
it keeps 6 ps of hold at FF, because a top level that times the block flat
reads hold inside it 4 to 6 ps worse than the block alone. It repairs to
7 ps, since wires routed again beside its new cells move hold at other
endpoints a little, and it fails when its result has less than 6 ps of hold
at FF or 10 ps of setup at SS. Setup at SS is likewise taken to 11 ps:
``repair_timing`` repairs to 0 ps, and the logic cells of every path still
under 11 ps then go to SLVT, which needs no new wire. Buffering above 0 ps
failed on the raster setup's operand select, a tree of 67 loads on one
buffer, with RSZ-0074 (run P20). A new cell can land under other nets' M1 to
M3 wires, which leaves its pins no clean access, so those signal wires are
routed again with the changed nets. The router's own markers missed an M4
corner spacing error between a net that the hold round routed again and a
held neighbour (run M25), and so did its full checker in the session's
routing copy (run P24), but the full checker finds it on the written
database. From release 1.3 the full checker reads each routing session's
result in a session of its own, over the squares that hold a changed net,
and a marker between a changed net and a held one sends the held net back to
the router with the changed nets in a new session, at most twice a round.

Scan
----

Every flip-flop is a scan flip-flop (SDFH), and sixteen chains are stitched by
location after placement. ``scan_en`` also forces every clock gate open. The
scan cell has only an inverted output, so each chain inverts once per cell. No
chain ends on the first stage of the reset synchronizer. In ``shift`` the
clock runs at 5 ns with ``test_mode`` and ``scan_en`` at 1, and in
``capture`` at 5 ns with ``scan_en`` at 0. Every port is held to half the scan
period in both test modes. The shift constraints hold the flip-flops' scan
enables at 1 rather than the ``scan_en`` port, because the timer passes no
clock edge through a clock gate whose test enable is held at 1, and the
registers behind the gates would go untimed in shift.

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a late fix can be
made in metal and vias without new base layers. They are not in the
synthesized netlist, so the outline, which comes from that netlist at 56%,
stays where release 1.1 froze it, and they take free sites of the core.

A spare group holds one cell of each kind that small fixes need, all LVT and
at the smallest drive that the flow allows, with a tie of each polarity for
their inputs. ASAP7 has no mux cell, so an AO22 with the group's inverter
serves as the two-input mux.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs tied
   * - two-input NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - low, high
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - low
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - low, high
   * - two-input mux
     - ``AO22x1``
     - low
   * - scan flip-flop
     - ``SDFHx1``
     - D low
   * - ties
     - ``TIELOx1``, ``TIEHIx1``
     -

Groups sit on a grid that is denser where the logic is: three columns in the
west column, three in the centre and one in the east strip, each with ten
rows over the core height, none inside a macro keep-out. That is 70 groups
and 700 cells, about 1.5% of the logic cells. On the 1.1 placement every
flip-flop had a group within 13.6 um, and the floorplan check holds every
flip-flop to 15 um. The groups are put in after global placement and
legalized with the rest. Every spare gate and tie is held (``dont_touch``)
from then on, so no repair resizes or removes it. The spare check
(``make check-spares``) confirms on the finished block that every group is
complete, with its cells as placed and its unused inputs still tied.

A spare flip-flop must be a normal sink of the tree and a normal cell of its
chain. A flip-flop with a tied clock would be an unclocked register that
stops its chain, and a held one stops the tree builder, which must connect
its clock. So the spare flip-flops go in before the scan stitch with their
clock on the free tree (never behind a clock gate), scan enable on
``scan_en`` and only D tied. They are stitched and built into the tree like
any other flip-flop, and a fix then changes only D. They stay free after the
tree too, because hold repair cannot put a buffer in front of a held cell's
scan input (RSZ-3009 stopped the first trial). No repair resizes them, since
their only paths are shift paths, and the spare check would show it.

In releases 1.2 and 1.2.1 the 17 reserved tiler pins (``tiler_data[255:239]``,
at the north end of the west edge) drove nothing, so each had a held buffer
at its pin for a metal-only fix. From release 1.3 the RTL reads them and
they get ordinary port buffers. A group that was sized for that fix
(14 NOR2, 8 NAND2, 2 inverters, 2 buffers, an AOI22 and an OAI22, with ties)
stays as free spares, a quarter of the way from those pins to the input
unit's error register.

Metal-only changes
------------------

A change after the base layers are made is a script on the final database
of its base release, with the RTL and test changes as patches. Release 1.2.1
was the first, made on release 1.2, and release 1.3 carries its change in
the RTL. The scheme below is what a metal-only revision of 1.3 would follow,
against the record that 1.3's ``make signoff`` writes. Release 1.2.1's RTL raises the input error
for a beat accepted with a reserved bit set, so the error register's D
becomes ``D | (tiler_valid & tiler_ready & |tiler_data[255:239])``. The
port's ``tiler_ready`` is already low in reset, which the register's own
reset term needs, so the fix reads it instead of the internal accept.

.. list-table::
   :header-rows: 1

   * - Step
     - Spares
   * - OR of bits 254:239 (NOR, NAND, NOR, NAND) and bit 255 (NOR)
     - 11 NOR2 and 5 NAND2 of the reserved pins' group
   * - accepted beat with a reserved bit (NAND, NOR)
     - a NAND2 and a NOR2 of that group
   * - drive the wire south to the register
     - a buffer of that group
   * - OR into D (NOR, inverter)
     - the grid group nearest the error register

The stage reads 1.2's final database, after the timing ECO and fill, and
runs no repair. It connects the spares, global-routes the changed nets
incrementally for their guides, and routes them in windows around each net
with every other wire held, then writes only their new wires into an
untouched copy of the database. An unused pin may lie under another net's
wire, which left the router no clean access to it (run E121), so signal
wires on M1 to M3 over a cell that the fix uses are routed again with the
changed nets. Clock wires are always held. It fails on any added, removed, moved or
resized cell, fill included. Before it runs, the rebuilt base is checked
against the instances and the GDS base-layer digest that release 1.2
recorded, and afterwards the two GDS files may differ only in metal and via
layers.

Release 1.2.1 is signed off with a configuration of its own: the patched
RTL and bench, the netlist synthesized from the patched RTL, and a frozen
table that holds base layers, pins, pin order, outline and clock tree to
the 1.2 database. Mutants are drawn in the input unit and the top level.
