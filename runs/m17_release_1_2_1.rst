E15, M16 and M17: release 1.2.1 on the released 1.2 base
========================================================

Release 1.2 was closed by run M15 (ce15e05), so 1.2.1 had to be made again
on that base, and its whole ``make signoff`` had never run in one piece.

E15: the chain on M15's build
-----------------------------

Run E15 ran ``make signoff`` of f409c8b in M15's checkout, on a copy of
M15's build folder. The stamps of the base stages held, since no input of
theirs differs between ce15e05 and f409c8b, so the run began at the base
check and went through the 1.2.1 stage, the views, the sign-off command and
the own checks:

.. code-block:: text

   check_base: clean
   eco reserved: 216 windows with a 10.0 um margin, 47736 cells and 23460 nets kept
   eco reserved: 21 cells and 216 nets changed, 0 detailed-route violations
   eco_reserved_check: 125827 cells, 0 added, 0 removed, 0 moved, 0 resized
   SIGNOFF PASS moraine_rast-1.2.1: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL  views-fault (see .../own_release_1_2_1/views-fault.log)
   FAIL  compare-models (see .../own_release_1_2_1/compare-models.log)
   FAIL  compare-models-fault (see .../own_release_1_2_1/compare-models-fault.log)
   PASS  mask-diff (1.2 against 1.2.1)

The three views checks failed in the patched copy of the project, which
began a placement of its own on the patched RTL and stopped on the reserved
pins that now have loads:

.. code-block:: text

   [ERROR FLW-0942] tiler_data[239] already has 1 loads

The copy was told not to remake the final stamp with ``make -o``, but make
passes no ``-o`` to a sub-make, and the own checks each run in one. The
views' rules then reached the base flow through the final database. Run
E121 had met the same failure and its checks had been run again by hand,
so the fix had never been seen to work. Now the copy gets
``FINAL_PREBUILT=1``, under which the final results are only looked for
(b9ee594). Every other own check passed on 1.2.1, ``clock-report`` with
76.9 / 60.6 / 52.2 ps of skew at SS / TT / FF.

With b9ee594, ``make fix-own-checks`` and ``make fix-timing`` were run again
in the same checkout (E15b). The changed rules file is an input of the
stage's hash, so the 1.2.1 stage ran again as well.

The stage gave the same 21 cells, 216 nets and 0 router violations, and
every own check passed, with its fault demonstration:

.. code-block:: text

   eco_reserved_check: 125827 cells, 0 added, 0 removed, 0 moved, 0 resized
   PASS  views-fault
   PASS  compare-models
   PASS  compare-models-fault
   PASS  check-base-fault
   PASS  mask-diff-fault
   PASS  mask-diff (1.2 against 1.2.1)
   Worst difference at ss: +0.4 ps (quad_data[9] setup), 1427 port paths compared
   Worst difference at tt: +0.3 ps (l2_addr[4] setup), 1427 port paths compared
   Worst difference at ff: +0.2 ps (quad_data[14] setup), 1427 port paths compared

The models now have 1,427 port paths a corner, 34 more than 1.2's, which
are the setup and hold arcs of the 17 reserved pins. The new paths, timed on
the extracted wires of each database, are those of run E121:

.. code-block:: text

   before:
   reserved_timing slow max reserved: no path
   reserved_timing slow max all: slack 93.9 ps from tiler_data[1]
   after:
   reserved_timing slow max reserved: slack 87.8 ps from tiler_data[247]
   reserved_timing slow max all: slack 53.0 ps from tiler_data[1]
   before:
   reserved_timing fast min reserved: no path
   reserved_timing fast min all: slack 37.0 ps from tiler_data[3]
   after:
   reserved_timing fast min reserved: slack 49.8 ps from tiler_data[255]
   reserved_timing fast min all: slack 49.8 ps from tiler_data[255]

The sign-off command on 1.2 itself was not run in E15, because f409c8b did
not yet run it from ``make signoff``. It runs there from e657330 on.

M16, stopped
------------

Run M16 was started from a clean checkout of e657330, which signs 1.2 off
against its committed figures before 1.2.1 is made. It was stopped in its
detailed routing once E15 showed that its own checks would fail as above.

M17
---

Run M17 is one ``make signoff`` at 8 threads from a clean checkout of
b9ee594 with an empty ``build/`` and the lock beside it. It took 2 h 16 min
(12:24 to 14:40) and ended with status 0.

The base came out equal to 1.2's record, and the sign-off command on it,
without ``--record``, checked its figures against the committed ones and
passed. Every figure equals M15's.

.. code-block:: text

   check_base: clean
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS moraine_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.2.1 stage then repeated E15's result, and so did the sign-off command
on 1.2.1:

.. code-block:: text

   eco reserved: 21 cells and 216 nets changed, 0 detailed-route violations
   eco_reserved_check: 125827 cells, 0 added, 0 removed, 0 moved, 0 resized
   PASS  frozen       5 of 5 items passed, 164 s
   PASS  mutants      11 of 11 items passed, 146 s
   PASS  faults       1 of 1 items passed, 29 s
   SIGNOFF PASS moraine_rast-1.2.1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held base layers, pins, pin order, outline and clock tree
with 0 changes, and counted 0 cells added, removed, resized or moved and
209 nets rerouted. Every own check passed in the patched copy, each fault
demonstration failed as it must, and the mask comparison listed only metal
and via layers:

.. code-block:: text

   metal/via layer 19/0 M1 differs (884034 shapes in old, 884075 in new)
   metal/via layer 21/0 V1 differs (1648748 shapes in old, 1648789 in new)
   ...
   metal/via layer 70/0 M7 differs (958 shapes in old, 967 in new)
   layers alike: 33, metal/via layers that differ: 13, base layers that differ: 0
   mask_diff: clean

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 (M15, and M17's base)
     - 1.2.1 (M17)
   * - Setup WNS at SS, extracted
     - +14.8 ps
     - +14.9 ps
   * - Hold WNS at FF / TT / SS
     - +1.0 / +12.0 / +24.7 ps
     - +1.0 / +12.0 / +24.7 ps
   * - Skew at SS / TT / FF
     - 76.9 / 60.5 / 52.1 ps
     - 76.9 / 60.6 / 52.2 ps
   * - Insertion at SS / TT / FF
     - 284.3 / 215.2 / 178.2 ps
     - 284.3 / 215.2 / 178.2 ps
   * - Setup at SS into the error register, worst
     - +93.9 ps
     - +53.0 ps (+87.8 ps from the reserved pins)
   * - Hold at FF into the error register, worst
     - +37.0 ps
     - +49.8 ps
   * - Wire length
     - 302,140 um
     - 302,757 um
   * - Power (workload, TT, estimate)
     - 81.56 mW
     - 81.56 mW
   * - Static IR drop (estimate)
     - 1.95%
     - 1.95%
   * - Synthesized cells (sign-off netlist)
     - 50,928
     - 51,484
   * - Port models, worst difference at SS / TT / FF
     - 0.4 / 0.3 / 0.2 ps over 1,393 paths a corner
     - 0.4 / 0.3 / 0.2 ps over 1,427 paths a corner

Its ``--record`` rewrote the ``moraine_rast-1.2.1`` rows of
``runs/signoff.csv``, which E121 had written. Only the power row changed,
from 81.5619 to 81.5599 mW, since E121's base had the untrimmed taps.

Run R121 then ran ``signoff run signoff/moraine_rast_1_2_1.toml --release``
on M17's database, from M17's checkout with its record.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS moraine_rast-1.2.1: 31 passed; not applicable: antenna, rebuilt, levels

The record check is among the 31, against the rows that M17 wrote.

Static IR drop
--------------

The IR figure rose from 1.78% in 1.1 to 1.95% on VSS in 1.2, and 1.2.1
keeps it. The sign-off command's voltage file of M17's base
(``ir/VSS.voltage.csv``) was read along the depth macro wall's east edge,
where the centre rows begin (x = 40.07 um):

.. list-table::
   :header-rows: 1

   * - VSS rail
     - Drop at x = 40.1 um, 1.1 (M11)
     - Drop at x = 40.1 um, 1.2 (M17)
   * - y = 55.62 um
     - 9.5 mV
     - 13.7 mV
   * - every other rail from y = 45 to 66 um
     - 3.6 to 7.0 mV
     - 3.4 to 6.4 mV

Along the rail at y = 55.62 um the drop falls from 13.7 mV at the wall to
4 mV at x = 50 um, so that rail is fed from its east side only, while its
neighbours are fed near the wall. In 1.1 the only large cell at its west
end was depth macro 3's clock tap (BUFx12). In 1.2 the tree also placed
``delaybuf_12_clk``, ``clkload63`` and ``clkbuf_leaf_145_clk_regs`` within
1.2 um of it. Why the grid feeds this one rail worse was not found. A
change of the grid or a keep-out for clock cells there moves base layers,
so it belongs to the next full release, not to a metal-only one.

What was not done
-----------------

The own checks of 1.2 did not run in M17. They ran in M15, on a base that
M17's ``check_base`` shows to be the same cell for cell and layer for
layer. Mutant 10 of the 1.2.1 configuration survived in E121, E15 and M17
and is listed in ``signoff/pending``. ``make signoff`` runs the own checks
of 1.2.1 and ``fix-timing`` in one make call, so a failed own check skips
the timing of the new paths. That happened in E15, whose timing was then
run by hand (E15b). In M17 both ran.
