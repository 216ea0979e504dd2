E121: release 1.2.1 in metal on the 1.2 candidate
==================================================

The 1.2.1 stage (``make fix-eco``, ``eco/1.2.1/``) ran on the final
database of run M13, which is bit for bit that of M14 (the same release
record). The base was first checked against ``runs/release_1_2/``
(``check_base: clean``). The patched RTL was synthesized for the
sign-off's ``files.synth`` (51,484 cells, against 50,928 for 1.2, because
ABC maps the whole input unit again), and the sign-off command ran with
``signoff/moraine_rast_1_2_1.toml``.

The fix takes 21 spares: 12 NOR2, 6 NAND2 and a buffer of the reserved
pins' group, and the NOR2 and inverter of ``spare_west_2_4``, the grid group
nearest the error register. The 17 reserved pin buffers now drive the group.

First attempt
-------------

The changed nets alone (45: the 23 new ones, the four tie nets that lost
loads, the register's old D net, ``tiler_valid``'s buffered net and the net
of ``tiler_ready``'s port buffer, and the 17 buffer outputs) were routed in
windows with every other wire held, in 15 min 41 s for the whole stage. The
stage changed no cell (125,827 cells, 0 added, removed, moved or resized).
Sign-off then passed 28 checks, frozen among them (base layers, pins, pin
order, outline and clock tree unchanged, ``nets_rerouted`` 45), with
equivalence, the RTL proof, structure, the bench, gate-level runs, mutants
(11 of 11 items, drawn in the input unit and the top level) and the fault
that leaves ``tiler_data[247]`` open, which failed ``structure`` as it
must. It failed routing and LVS on one short:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 194 s
           fail shorts: 1 shorts: net9228 to tiler_reserved_243
   FAIL  routing      4 of 6 items passed, 445 s
           fail shorts: 1 shorts: net9228 to tiler_reserved_243 on M2 at 3.033 155.835 um

``net9228`` joins a hold buffer to the port buffer of a tiler input. Its M2
wire runs at y = 155.835 um straight over the output pin of
``tiler_reserved_buffer_243``, which had been unused. The held wire was
written again into the routing session unchanged (checked step by step), so
the router placed the pin's access via under a fixed wire and reported no
violation. A pin that the fix starts to use can be under any wire.

Second attempt
--------------

The stage now also routes again every signal wire on M1 to M3 that passes
within 0.1 um of a cell that the fix uses or of a reserved pin buffer (171
nets, ``tiler_data[239]``'s port net among them). Clock wires over those
cells are kept, and listed (six leaf nets of the input unit's gated
clocks). So the changed nets are routed with every other net held except
those 171, which is still a change of metal and vias only. The window
router converged to 0 violations after stubborn-tile iterations, and the
stage again changed no cell.

.. code-block:: text

   eco reserved: 216 windows with a 10.0 um margin, 47736 cells and 23460 nets kept
   eco reserved: 21 cells and 216 nets changed, 0 detailed-route violations
   eco_reserved_check: 125827 cells, 0 added, 0 removed, 0 moved, 0 resized
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed

``nets_rerouted`` was 209 (of the 216 routed, 7 came out as before).

The whole sign-off command with ``signoff/moraine_rast_1_2_1.toml`` then
passed on this database:

.. code-block:: text

   figures: bench_depth_tile_cycles=128 synth_cells=51484 die_area_um2=16975 core_area_um2=16405
   cell_area_um2=7441.8 wire_length_um=3.0276e+05 power_mw=81.562 period_ns=0.943
   setup_slack_ns=0.01485 hold_slack_ns=0.001005 timed_endpoints=44631 exceptions=8
   excepted_endpoints=6 max_delays_ns=5.943
   SIGNOFF PASS moraine_rast-1.2.1: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup at SS is +14.9 ps and hold at FF +1.0 ps, as on the base, and the
workload power is the base's 81.56 mW. The record rows of
``moraine_rast-1.2.1`` in ``runs/signoff.csv`` come from this run.

Timing into the error register, on the extracted wires of each database
(``make fix-timing``, functional mode, one corner a session):

.. list-table::
   :header-rows: 1

   * - Paths into ``u_input/input_error``
     - 1.2 candidate
     - 1.2.1, second attempt
     - Dry run D12 (estimated)
   * - Setup at SS from ``tiler_data[255:239]``
     - no path
     - +87.8 ps
     - +94.8 ps
   * - Setup at SS, worst of all
     - +93.7 ps
     - +53.0 ps (from ``tiler_data[1]``, through the two added gates)
     - +74.7 ps
   * - Hold at FF from ``tiler_data[255:239]``
     - no path
     - +49.8 ps
     - +48.6 ps
   * - Hold at FF, worst of all
     - +37.1 ps
     - +49.8 ps
     - +48.6 ps

The mask comparison of the two GDS files (``make mask-diff``) found 13
layers changed, all metal or via, and the base digest equal:

.. code-block:: text

   metal/via layer 19/0 M1 differs (884034 shapes in old, 884075 in new)
   metal/via layer 20/0 M2 differs (806601 shapes in old, 806949 in new)
   ...
   metal/via layer 70/0 M7 differs (958 shapes in old, 967 in new)
   layers alike: 33, metal/via layers that differ: 13, base layers that differ: 0
   mask_diff: clean

The layers that differ are M1 to M7 and V1 to V6. M1 and V1 change only at
pin access. V0, M8, M9 and every base layer are unchanged.

Own checks on 1.2.1 (``make fix-own-checks``, run in the patched copy of
the project on the 1.2.1 database and views): elab-lanes, xcheck,
column-sim, scan-sim, check-spares, check-vt, check-outline,
check-chain-pins, check-column, views-fault, compare-models, check-base-fault
and mask-diff-fault passed, each with its fault demonstration where it has
one. ``clock-report`` failed at SS with 84.3 ps of skew, the base's miss
(the rerouted signal wires moved it by 0.1 ps). The first pass of the copy's
checks found the views' rules resolving to a database of its own, and began
a flow there with the patched RTL, which stopped in its placement on the
reserved pins that now have loads (``FLW-0942``). The copy is now given
the 1.2.1 database and its own stamps by their physical path, and the
checks after it were run again that way.

What was not done
-----------------

The 1.2 base that this stage ran on is the M14 candidate, not a released
1.2: its SS skew of 84.2 ps misses the target, and the trim of the macro
taps that mends it changes the base. So 1.2.1 must be applied again on the
next 1.2 release database, and its own ``make signoff`` from a clean
checkout has not been run. The mask-layer comparison of the two GDS files,
the own checks on 1.2.1 and the timing of the new paths on extracted wires
are given below only where they were run.
