P24 to M26: release 1.3
=======================

Release run M25 failed sign-off on one M4 corner spacing error that the ECO
stage's hold round left between ``net7030``, which it routed again, and
``u_depth/early_data[247]``, which its routing copy held as a fixed wire.
The router had reported 0 violations. The runs below found where the error
can be seen, moved a check of the router's own there, and signed 1.3 off.

P24: the full checker in the routing copy
-----------------------------------------

The router's full checker (``drt::check_drc``) on M25's final ECO database
finds the error:

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:u_depth/early_data\[247\] net:net7030
   	bbox = (47.6930, 33.0960) - (47.7280, 33.1200) on Layer M4

On the whole die that check took 35 GB and 156 s at 8 threads; squares of
40 um over the changed nets took 165 s and 8.9 GB together. It is stricter
than the sign-off command's routing check: it gave 648 markers on that
database, 604 of them naming one net only, where the sign-off command found
the one above. On the routed database before the ECO stage it gave
659 markers, and 10 of the 648 after it were new, 9 of them at changed
nets.

P24 ran M25's fast round again (64 hold cells, 535 nets, one routing
session) with the full checker reading the routing copy after the router,
set to send both nets of a marker between a changed net and another back to
the router. In the copy the checker gave 1,376 markers, 2 of them between a
changed net and another, and not the one at ``net7030``. The copy holds the
same wires (a round trip of every net's wire through the copy's writer was
exact), but not the same surroundings, and the check there did not see the
error. P24 was stopped in its second session, and a release run of that
commit (0ceb914) in synthesis.

P25: the full checker on the written result
-------------------------------------------

The check now reads each routing session's written database in a session of
its own (``flow/eco_route_check.tcl``), over the squares that hold a changed
net's wire. A marker between a changed net and a held one puts the held net
on a release list and ends with status 4, and make starts another routing
session, which routes the listed nets with the changed ones from their
global routing guides. That happens at most twice a round; what is left then
is listed and left to the sign-off command. Markers that name a changed net
alone are counted and left.

On M25's fast-round result, the check failed as it should:

.. code-block:: text

   eco fast: full check: 12 squares of 40.0 um, 648 markers, 3 between a changed net and another, 19 on a changed net alone
   eco fast: full check: Corner Spacing between net7030 and u_depth/early_data\[247\] at (47.6930, 33.0960) - (47.7280, 33.1200) on Layer M4
   eco fast: full check: u_raster/u_issue/net6261 and u_depth/early_data\[247\] and u_depth/u_flag_bank/net5778 routed again in a new session

P25 then ran the second session on M25's fast round with those three nets
released, at 6 threads beside the release run: 0 router violations after
four iterations, and the check found no marker between a changed net and
another (644 markers, 19 on a changed net alone). The session took 27
minutes and the check 4.

M26: the release run
--------------------

M26, one ``make signoff`` of dca687b at 8 threads from a clean checkout with
an empty ``build/`` and the lock beside it, built the same database as M25
up to the ECO stage. The slow round trimmed six macro taps, swapped 23 cells
to SLVT (setup at SS from 8.5 to 11.9 ps on its own wires) and routed 65
nets in two sessions, the first ending on two pins without access point.
The full check found nothing there:

.. code-block:: text

   eco slow: full check: 11 squares of 40.0 um, 609 markers, 0 between a changed net and another, 9 on a changed net alone

The fast round added or resized 64 cells for hold and routed 535 nets. Its
first session ended as M25's did, and the full check sent three held nets
back. The second session routed them with the changed nets, and the check
found nothing more:

.. code-block:: text

   eco fast: full check: 12 squares of 40.0 um, 648 markers, 3 between a changed net and another, 19 on a changed net alone
   eco fast: full check: u_raster/u_issue/net6261 and u_depth/early_data\[247\] and u_depth/u_flag_bank/net5778 routed again in a new session
   eco fast: full check: 12 squares of 40.0 um, 644 markers, 0 between a changed net and another, 19 on a changed net alone
   eco check slow: setup WNS 12.2 ps, hold WNS 19.6 ps, setup floor of 10 ps met
   eco check fast: setup WNS 194.2 ps, hold WNS 6.7 ps, hold margin of 6 ps met

Each fast-round session took 18 minutes and each check 3, and the ECO stage
took about 80 minutes in all. The sign-off command then passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 282 s
   PASS  clocks       15 of 15 items passed, 306 s
   PASS  drc          3 of 3 items passed, 331 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
           note: 26418 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 392 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS moraine_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +12.2 ps and hold +6.7 / +14.0 / +19.6 ps at FF / TT / SS,
worst of every mode, as in M25. ``clock-report`` gave a skew of 70.9 / 57.7
/ 51.3 ps and a latest sink at 293.3 / 225.4 / 188.5 ps at SS / TT / FF over
6,756 sinks, and the worst clock slew at TT was 36.8 ps. Static IR drop is
1.10% on VSS and 0.88% on VDD, the SLVT share 25.58%, 54,617 cells are
placed (58.6% of the core), and the port models are within 0.5 ps. Power
on the workload at TT is 81.4 mW (estimate), 66.8 mW of it the macros'.
The views, the release record (``runs/release_1_3/``) and every own check
with its fault passed, and the target ended with ``make signoff: every step
passed``. The run took 2 h 53 min (M25: 2 h 40 min), at first beside
probe P25 at 6 threads.

M26's final database, drawn by ``make readme-picture``:

.. image:: layout_m26.png
   :width: 220
   :alt: Final layout of release 1.3 (run M26) without the supply grid
