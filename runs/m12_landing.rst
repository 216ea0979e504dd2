M12: the landing commit rebuilt
===============================

M12 is one ``make signoff NUM_CORES=8`` on a clean checkout of commit
632b969, which adds the ECO stage's windowed routing (run E11) and documents
to the release commit 62c07c8, with an empty ``build/`` and the lock beside
the checkout. It ran from 00:40 to 02:21, beside no other flow.

Synthesis is bit-identical to M11's netlist, and the detailed-routed
database (``5_2_route_drt.odb``) is bit-identical to M11's. The ECO stage
found the same slacks and passed the database through::

    eco slow: setup WNS 11.0 ps, hold WNS 24.7 ps, slew 0, cap 0
    eco fast: setup WNS 241.7 ps, hold WNS 2.6 ps, slew 0, cap 0
    eco: fast round unchanged

The sign-off command gave ``SIGNOFF PASS`` (28 passed), with every figure of
its report equal to M11's except the RTL simulation time, and every own
check and fault demonstration passed::

    SIGNOFF PASS moraine_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    Worst difference at ss: -0.5 ps (quad_data[4] hold), 1393 port paths compared

So the landing commit rebuilds release 1.1 exactly. Its ECO stage had
nothing to repair here, so the windowed routing itself ran only in run E11.

Record of release 1.1 (run R11)
-------------------------------

Run M11's ``--record`` rewrote ``runs/signoff.csv`` in its own checkout,
and that file was never committed, so the committed record still held
release 1.0's figures and a plain ``signoff run`` on a 1.1 database failed
its record check (die 16,975 um2 recorded as 20,159, power 81.09 mW as
83.40). Run R11 wrote the 1.1 record again: ``signoff run
signoff/moraine_rast.toml --record`` from a checkout of c7a29e1, with the
current lock beside it (whose outline goal is the 1.1 outline), on the
database of this run, which is bit for bit M11's through routing. It gave
``SIGNOFF PASS`` with 28 checks passed, in about 10 minutes.

.. code-block:: text

   figures: bench_depth_tile_cycles=128 synth_cells=50928 die_area_um2=16975 core_area_um2=16405
   cell_area_um2=7339.9 wire_length_um=2.9896e+05 power_mw=81.09 period_ns=0.943
   setup_slack_ns=0.01097 hold_slack_ns=0.002584 timed_endpoints=44421 exceptions=8
   excepted_endpoints=6 max_delays_ns=5.943
   SIGNOFF PASS moraine_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

