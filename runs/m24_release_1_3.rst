P21 to P23: release 1.3
=======================

Run M20 and the ECO probes after it left one miss between the routed
database and sign-off, setup at SS on the raster setup's operand select.
The runs below fixed it in the tree stage, found a clock slew fault of the
tree in the first release run (M24) and fixed that too. The second release
run (M25) then failed on one routing error that the ECO stage left, and
the first try at mending the ECO stage's routing (P23) did not converge.

The operand select
------------------

The pass register ``second_pass`` selects the operands of all four
start-value adders, 756 bits through a buffer tree that ends in one BUFx16f
with 67 loads. Its captures, the start registers, sit behind the setup clock
gate. The tree builder hangs that gate on a branch that leaves the free
register tree at the clock port, so the launch and capture clock paths share
nothing, and the 5% derate applies to both in full with no reconvergence
credit. On M20's extracted wires the launch came at 301.7 ps and the capture
at 214.2 ps:

.. code-block:: text

                   20.3    0.0  301.7 ^ u_raster/u_setup/second_pass$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
       67   70.9   22.3   26.0  464.8 v u_raster/u_setup/place7293/Y (BUFx16f_ASAP7_75t_SL)
                           0.0 1157.2   clock reconvergence pessimism
                               1157.2 ^ u_raster/u_setup/setup_edge_start[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -15.8   slack (VIOLATED)

A copy of the pass register for each adder would shorten the buffer tree,
but it synthesized to 56.15% of the core, over the outline limit. The
capture side cannot move later either. The start registers already arrive
near the latest flip-flop, and the macro taps are aimed from that
flip-flop, so a later arrival there adds to the skew.

The tree stage now moves the pass register to a free-tree net near it whose
loads see the clock about 35 ps before its own leaf. After the tree, paths
into the register had about 290 ps of setup to spare, and hold from it at FF
stayed at 32 ps or more on the global routes. The register still lies
between the macros and the latest flip-flop, so the skew over all sinks
does not change:

.. code-block:: text

   [INFO FLW-0948] u_raster/u_setup/second_pass$_SDFF_PP0_ moved from clknet_leaf_1_clk_regs (306.5 ps) to clknet_4_6__leaf_clk_regs, whose loads see 273.9 ps
   [INFO FLW-0933] 6740 flops, clock arrival mean 291.6 ps, latest 313.3 ps, macro target 250.3 ps

P21 ran the flow from the tree stage through the ECO stage on M23's
placement, which a clean checkout reproduces (M24's tree and global route
gave the same figures). The slow round found every setup path above its
11 ps target and swapped no cell. The fast round routed 66 hold cells and
542 nets clean in one routing session. The worst path is still the pass
register's, now launched at 270.3 ps:

.. code-block:: text

   eco check slow: setup WNS 14.9 ps, hold WNS 20.8 ps, setup floor of 10 ps met
   eco check fast: setup WNS 193.6 ps, hold WNS 7.0 ps, hold margin of 6 ps met

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - M20 and M23
     - P21 and M24
   * - After the tree, estimated wires
     - +8.7 ps
     - +9.1 ps, the issue stage's ``op_depth`` now worst
   * - Global route
     - +6.4 ps, hold +6.8 ps
     - +9.2 ps, hold +7.0 ps
   * - Extracted, before the ECO stage (hold at the start of the fast round)
     - -15.6 ps, hold -1.2 ps
     - +14.5 ps, hold -2.3 ps
   * - ECO closing check
     - -19.4 ps, hold +6.8 ps (P20)
     - +14.9 ps, hold +7.0 ps

M24: clock slew at the sample stage
-----------------------------------

M24, one ``make signoff`` of 5fe8f1a from a clean checkout, passed the ECO
stage as P21 did and gave ``SIGNOFF FAIL`` on one check, with setup at SS
+14.9 ps and hold at FF +7.0 ps:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 338 s
           fail slew/func/TT: 77.126 ps (at most 60), u_raster/u_sample/tested_depth[102]$_DFF_P_/CLK; 25 of 6740 pins over

The leaf buffer of that flip-flop, ``clkbuf_4_15__f`` of the sample stage's
gated tree, stood at y = 101.8 um, where the builder had put the branch
point, while its 15 flip-flops lay between y = 41.9 and 53.5 um. Nine leaves
of the sample stage's two gated trees were 31 to 58 um from the middle of
their flip-flops. The tree stage's far-sink step did not see them, because
it looked only at nets named ``clknet_leaf_*``, and these leaves end a
branch at level 3 or 4 and are named ``clknet_L_N__leaf_*``. Four of them
also drive a dummy load of the builder.

The tree stage now moves every leaf buffer that is more than 30 um from the
middle of its flip-flops to that middle, with its dummy loads, before the
far-sink step, which now looks at every net that drives only flip-flops and
dummy loads. On the tree stage's estimated wires at TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf buffers moved
     - Sinks moved
     - Worst clock slew at TT, estimated
     - Clock pins over 50 ps
   * - M24
     - 0
     - 10
     - 68.4 ps (``tested_depth[102]``)
     - 25
   * - P22
     - 9
     - 20
     - 36.3 ps (``second_pass``)
     - 0

Eight of P22's 20 sink moves reconnect a flip-flop to the leaf it was on,
where no other leaf of its tree is nearer. They change nothing, and the step
still counts them.

P22 then ran on the same placement to global route: setup +10.1 ps, hold
+7.0 ps, no overflow, and 1,495 hold buffers (263 functional, 173 shift
within a clock group, 323 shift across groups, 736 at ports, 109.0 um2).
On the extracted wires the operand select read +8.5 ps at SS, 6 ps below
P21, although the two trees differ only at the sample stage. The select
tree had been buffered differently, and its last buffer now reached one
AND3 over a wire worth 116 ps. The slow round swapped 23 cells to SLVT, and
the closing check read +12.2 ps of setup at SS and +6.7 ps of hold at FF.
P22 went on through ``make signoff``, and the sign-off command passed
``clocks`` (36.8 ps of clock slew at worst) and failed ``routing``, as M25
did after it.

M25: the release run
--------------------

M25, one ``make signoff`` of e8ee334 from a clean checkout with an empty
``build/``, repeated P22's tree, global route and ECO stage figure for
figure, and the sign-off command failed one check:

.. code-block:: text

   PASS  clocks       15 of 15 items passed, 561 s
   FAIL  routing      5 of 6 items passed, 676 s
           fail rules/Corner_Spacing/M4: 1 in .../signoff/full/routing/violations.txt: net7030 and u_depth/early_data[247] at 47.710 33.108 um
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL moraine_rast (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

``net7030`` feeds a depth macro's write data and was routed again in the
ECO stage's hold round, with a short M4 stub and an M5 jog at y = 33.084 um.
``u_depth/early_data[247]`` was not changed, and its M4 wire ends at a
VIA34 at x = 47.673 um, just west of that stub. In the hold round's routing
copy every unchanged net goes in as a FIXED wire, and the router reported
0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - M24
     - M25
   * - Setup WNS at SS, every mode
     - +14.9 ps
     - +12.2 ps
   * - Hold WNS at FF / TT / SS, every mode
     - +7.0 / +13.5 / +20.8 ps
     - +6.7 / +14.0 / +19.6 ps
   * - Worst clock slew (limit 60 ps)
     - 77.1 ps
     - 36.8 ps
   * - Clock skew and port skew, the sign-off command's figures
     - 63.6 ps, 32.2 ps
     - 61.3 ps, 31.3 ps
   * - Placed cells
     - 54,658
     - 54,617
   * - Static IR drop, VSS / VDD
     - 1.10% / 0.88%
     - 1.10% / 0.88%
   * - Power (workload, TT, estimate)
     - 81.4 mW
     - 81.4 mW
   * - Routing errors found by sign-off
     - 0
     - 1
   * - Sign-off command
     - ``SIGNOFF FAIL``, ``clocks``
     - ``SIGNOFF FAIL``, ``routing``

After the sign-off command, M25 wrote the hand-off views and the release
record, and every own check passed and failed on its damaged input, as in
M24. From those checks:

.. list-table::
   :header-rows: 1

   * - Check
     - M25
   * - ``clock-report``, skew at SS / TT / FF over 6,756 sinks
     - 70.9 / 57.7 / 51.3 ps
   * - ``clock-report``, latest sink at SS / TT / FF
     - 293.3 / 225.4 / 188.5 ps
   * - ``check-vt``, SLVT share (limit 32%)
     - 25.58%
   * - ``check-outline``, frozen netlist and placed fill of the core
     - 55.97%, 58.6% (placed fill reported only)
   * - ``compare-models``, worst error at SS / TT / FF over 1,427 port paths
     - 0.5 / 0.3 / 0.2 ps
   * - ``scripts/ir_walls.py``, worst VSS rail at the wall edges (depth
       west, depth east, color west, color east)
     - 3.22, 4.70, 4.33, 6.05 mV

The run took 2 h 40 min at 8 threads, beside the probes of this record.
M25's final database, drawn by ``make readme-picture``:

.. image:: layout_m25.png
   :width: 220
   :alt: Final layout of run M25 without the supply grid

P23: unchanged signal nets as ROUTED
------------------------------------

P23 tried the obvious mend on P22's routed database: the ECO stage's
routing copy took the unchanged signal nets as ROUTED wires, so that the
router would check them against the new wires and could move them, with the
clock nets still FIXED. The slow round, which had routed 65 nets clean with
FIXED neighbours, then stopped twice on pins without access point and, in
its third session, began at 6,705 markers and stood at 6,053 after nine
iterations. It was stopped there, and the change was not kept.

Not done: the routing error is not mended, and no run has signed 1.3 off.
Whether the router misses corner spacing against FIXED wires, or the wire
was written back differently from what the router saw, is not settled.
