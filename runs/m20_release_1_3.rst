S14 to M23: toward release 1.3
==============================

Release 1.3 was still unsigned after run M19 when two RTL faults and two
holes in the constraints turned up. All four change the base layers or what
sign-off checks, so they went into 1.3 ahead of its release run. The runs
after them found three faults of the ECO stage in turn, and 1.3 is not
signed off yet.

S14: the two RTL mends and the outline
--------------------------------------

``l2_last`` came straight from the resolve's valid register and quad count,
while the top level gated only ``l2_valid`` with the synchronized reset. A
tile whose last L2 beat was refused when ``rst_n`` fell showed ``l2_last``
high with ``l2_valid`` low for one cycle. The top level now gates
``l2_last`` too.

A type-4 triangle's edges were loaded when its first beat left the head
register and its plane a cycle later, when the plane beat reached the head.
``triangle_valid`` fell in the cycle in which the raster took the previous
descriptor, so every type-4 triangle reached the raster a cycle late and
one-quad triangles came four cycles apart. The decode now takes the first
beat only once the plane beat is in the skid buffer or on the port, and
loads both halves in one cycle under one clock gate.

The bench gained a check of ``l2_last`` in every cycle of every run, a reset
case with the quad-63 beat refused, and a measurement of 60 one-quad
triangles of each type in the ``credit`` run. On the previous RTL (71b159b):

.. code-block:: text

   fail run/test=credit: BENCH FAIL, after: MISMATCH cycle 7424 (7000.361 ns): credit: 60 one-quad triangles of type 4 took 236 cycles from the first quad transfer to the last, at most 177 (3 cycles a triangle)
   fail run/test=reset: BENCH FAIL, after: MISMATCH cycle 6720 (6336.017 ns): l2_last is 1 while l2_valid is 0, 2 cycles after rst_n fell

On the mended RTL both types take 177 cycles, the bench passes its 15 items,
and the mutants give 30 of 30 and 18 of 20 in control, with survivors 96 and
103 as before.

The area was the hard part. The input unit itself stayed at 370 um2 in every
version, but the mapping of units that did not change moved with it,
mostly the raster's sample stage, whose 36 carry chains ABC maps either as
majority-gate ripple or restructured for speed:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Sample stage (um2)
     - Fill of the core
   * - 71b159b, before the mends
     - 50,806
     - 733.7
     - 55.68%
   * - ``l2_last`` gate alone
     - 50,807
     -
     -
   * - take condition in a named wire
     - 51,868
     - 862.5
     - 56.37%, over the limit
   * - the same, plane taken from a shared next-beat mux
     - 51,400
     - 832.6
     -
   * - take condition written inline (committed)
     - 51,156
     - 787.4
     - 55.97%

Renaming the signals of a version left its netlist unchanged, and the
committed RTL gives the identical netlist in two checkouts at different
paths. The fill is 5.4 um2 under the limit:

.. code-block:: text

   fill   51091 standard cells 6934.4 um2 + 8 macros 2247.2 um2 over core 16405.3 um2 = 0.5597 (limit 0.56, frozen netlist with scan twins)
   check_outline: clean

T14: shift-mode clocks and the macro check derate
-------------------------------------------------

The shift constraints set case analysis 1 on ``scan_en``, which is also the
test enable of every clock gate. A test case of one ICGx2 driving two SDFH
flip-flops at 5 ns showed that OpenSTA then finds no path to either
flip-flop, while with the case value on the flip-flops' SE pins both are
timed. On the placed database of the new RTL, the CI placement check with
its shift skip removed failed on the previous constraints and is clean on
the new ones in all four modes:

.. code-block:: text

   FAIL (shift): check_setup: Warning: There are 7341 unconstrained endpoints. |   l2_addr[0] |   l2_addr[10] | ...
   ci_place_check (shift): 1 failures

The macro derate used ``-cell_delay`` only. On a flip-flop driving one
write data input of ``fakeregfile_128x64`` at TT:

.. list-table::
   :header-rows: 1

   * - Derate on the macro
     - Library setup
     - Library hold
   * - none, or ``-cell_delay`` 0.9 / 1.1
     - 50 ps
     - 50 ps
   * - ``-cell_check`` 0.9 early, 1.1 late
     - 55 ps
     - 45 ps
   * - ``-cell_check`` 1.1 early, 1.1 late (committed)
     - 55 ps
     - 55 ps

OpenSTA scales a hold check by the early factor, so the hold time grows only
with an early factor above 1.

M20: the first release run, stopped in the ECO stage
----------------------------------------------------

Run M20 was one ``make signoff`` of 6ab635c from a clean checkout at 8
threads. Global routing had no overflow, +6.36 ps of setup and +6.75 ps of
hold on estimated wires, and 1,524 hold buffers (263 functional, 199 shift
within a clock group, 324 shift across groups, 738 at ports). The macro
inputs took 681 buffers in the repair against the derated 55 ps hold. The
router reached 0 violations in 34 minutes.

On the extracted wires at SS the raster setup's paths from ``second_pass``
missed setup by 15.6 ps. That flip-flop selects the operands of the setup
adders, and its tree ends in one BUFx16f with 67 loads, 70.9 fF and up to
80 ps of wire delay to the far loads, while the capture flip-flops behind
the setup stage's clock gate are clocked 60 ps before it:

.. code-block:: text

       67   70.9   22.3   26.0  464.8 v u_raster/u_setup/place7293/Y (BUFx16f_ASAP7_75t_SL)
                  181.8   58.5  523.3 v u_raster/u_setup/_6720_/B (OR3x1_ASAP7_75t_SL)
   ...
                               -15.8   slack (VIOLATED)

The slow round's ``repair_timing`` cloned one buffer and took the paths to
+6.2 ps, and no further, so the closing check would have failed below
10 ps. With a repair margin of 11 ps (408e77e, started as run M21 and
stopped), a probe of the same round on M20's database stopped in
``repair_timing`` with RSZ-0074, "Failed to build tree from global routes
for pin 'u_raster/u_setup/second_pass$_SDFF_PP0_/QN'". The round now
repairs to 0 ps as before and then swaps the logic cells of every path
still under 11 ps to SLVT, which keeps footprints and wires. On M20's
database that took 13 cells and gave +11.9 ps on the round's parasitics:

.. code-block:: text

   eco slow: 13 cells on setup paths swapped to SLVT, setup WNS now 11.9 ps

M20's slow round then stopped in its own routing. A flag flip-flop's scan
enable pin had no access point in the routing copy (DRT-1231), the stage
released that net (``net7484``) for rerouting, as it is written to, and the
router left it unrouted:

.. code-block:: text

   eco slow: wire of net7484 destroyed after DRT-1231 at u_depth/u_flag_bank/g_pixel\[1\].g_group\[0\].flags\[22\]$_SDFF_PP0_/SE
   Error: eco_route.tcl, 467 eco slow: net net7484 was not routed

A frozen net's wire already reaches the pin in the block, so the pin now
leaves the net in the routing copy only, and the wire stays as a fixed
neighbour of the new wires. A pin of a changed net is handled as before.

M22: two starts stopped by probes
---------------------------------

Run M22 started twice, at 03426e9 and at 0021ab3, and both starts were
stopped in the flow, before the ECO stage, once probes of that stage on
M20's routed database had shown its next fault. Because every stage up to
detailed routing has the same inputs in M20 to M23, those probes show what
each start would have met. Releasing ``net7484`` stayed unrouted although
every one of its pins lay in the windows, so a DRT-1231 pin of any frozen
net now leaves only the routing copy. The SLVT swaps, made with
``replace_cell`` inside the incremental global routing, cost 37 nets of
the raster setup their wires (``nets left unrouted`` at the end of the
routing), so the swaps moved after ``global_route -end_incremental`` and
use the same ``swapMaster`` as the tap trim. On that version the slow
round routed its 41 nets to 0 violations with the pin left out:

.. code-block:: text

   eco slow: u_depth/u_flag_bank/g_pixel\[1\].g_group\[0\].flags\[22\]$_SDFF_PP0_/SE left out of this copy after DRT-1231, the wire of net7484 stays
   eco slow: 3 cells and 41 nets changed, 0 detailed-route violations

P20 and M23: the fast round
---------------------------

Run P20 is the series of probes of the ECO stage on M20's routed database
named above, run by hand from the stage's scripts with its settings, each in
a scratch folder. Its last slow round, on the scripts of c566c69, routed its
41 nets to 0 violations. The fast round on that result put in 57 hold cells
and routed them with 379 signal nets over them, 493 nets in all. It met the
same scan enable pin without access point, took the pin out of the routing
copy and called the router again in the same session, which then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3050.
   [INFO DRT-0199]   Number of violations = 900.
   [INFO DRT-0199]   Number of violations = 828.
   [INFO DRT-0199]   Number of violations = 804.
   [INFO DRT-0199]   Number of violations = 803.   (and 803 for 12 more iterations)

The markers were shorts (476), end-of-line keep-outs (259) and spacing, all
over the die, and releasing the 440 frozen nets named in them raised the
count to 1,238. The same routing in a new session, with the pin left out
of the copy before the first router call, went 2,247, 97, 25 and 0 in four
iterations. The routing stage therefore ends its session with status 3
after DRT-1231, having written the pin down, and make starts a new session
that leaves the pin out, up to four sessions in a round.

Run M23, one ``make signoff`` of c566c69 from a clean checkout at 8
threads, reached the ECO stage with the same database as M20. Its slow
round trimmed six macro taps, swapped 13 cells to SLVT (setup +11.9 ps on
the round's parasitics) and routed 41 nets to 0 violations:

.. code-block:: text

   eco slow: 13 cells on setup paths swapped to SLVT, setup WNS now 11.9 ps
   eco: slow round repaired: 3 cells, 41 nets, 0 violations

Its fast round met the DRT-1231 of P20 and was stopped there, since P20 had
shown where that routing goes. The new routing sessions have run only on
P20's fast round, not in a release run, and no sign-off figure of 1.3
exists yet.

The closing check of P20
------------------------

With the fast round routed clean in a new session, P20 extracted the result
and ran the stage's closing check at both corners:

.. code-block:: text

   eco check slow: setup WNS -19.4 ps, hold WNS 19.2 ps, setup floor of 10 ps missed
   eco check fast: setup WNS 195.9 ps, hold WNS 6.8 ps, hold margin of 6 ps met

The worst paths are again those from ``second_pass`` into the setup stage,
now through a BUFx4 clone at the end of a 73 ps wire and a chain of RVT
cells that the swaps had not reached. The slow round had judged its swaps
on the parasitics from before its own routing, and the select tree's nets
that it routed again came out slower. So the ECO stage cannot be relied on
for these paths. The two causes lie upstream: one flip-flop selects the
operands of all four setup adders through a tree that ends in one buffer
with 67 loads, and the capture flip-flops behind the setup stage's clock
gate are clocked 60 ps before it (242.3 ps against 301.7 ps at SS). Either
a copy of the select register for each adder, which changes the netlist
and its fill (5.4 um2 left), or a later tap for that clock gate, which
moves its hold, is the next change. Neither has run.

A first look at the upstream fix: a select register for each adder
(four flip-flops kept apart, each driving one adder's operand select)
synthesized to 51,385 cells, the setup stage 29.8 um2 larger, and the
floorplan read 56.15%, over the limit:

.. code-block:: text

   fill   51319 standard cells 6964.1 um2 + 8 macros 2247.2 um2 over core 16405.3 um2 = 0.5615 (limit 0.56, frozen netlist with scan twins)

That version is not in the tree. The clock-gate tap has not been tried.

The sign-off command of M20 ran with ``--record`` after its ECO stage had
failed, so it judged the RTL and the synthesized netlist only (``SIGNOFF
FAIL``, 6 passed) and rewrote the ``moraine_rast`` rows of
``runs/signoff.csv`` with what it measured: 128, 177 and 177 cycles from the
bench and 51,148 synthesized cells. Those are the rows committed. M19's
layout figures in the rows they replaced belong to a run that was not a
release run either. No later run reached the sign-off command.
