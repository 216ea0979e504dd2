M13 to M15 and R12: release 1.2
===============================

Run M13 was one ``make signoff`` at 8 threads from a clean checkout of
cb671e8 with an empty ``build/`` and the lock beside it. It routed, and then
stopped in the timing ECO stage. The slow round had nothing to repair, and
the fast round put 5 hold cells in front of depth macro inputs
(``hold -1.7 ps at u_depth/g_pixel[3].u_sram/u_macro/wdata_in[62]``), but
its windowed routing stopped on a spare:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term B2 of dont_touch instance spare_center_1_5_mux
   Error: eco_route.tcl, 266 ODB-0370

The windowed routing cuts a scratch copy of the block down to the windows,
and the held spares could not be cut. The scratch copy now releases every
held cell (be0d90e). It is never written back, and the new wires go into a
fresh copy of the input. The same round then routed its 10 nets with 0
violations. M13's build was continued on be0d90e, which reran only the ECO
stage and what follows it, and run M14 repeated the whole ``make signoff``
from a clean checkout of be0d90e.

Sign-off
--------

``signoff run`` on the 1.2 database gave ``SIGNOFF PASS`` with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable).
Two own checks failed:

- ``clock-report``: the skew at SS is 84.2 ps over all 6,757 sinks, above
  the 80 ps of the specification and the 77.2 ps of release 1.1. It is
  listed in ``signoff/pending`` as ``clock-skew``.
- ``check-vt-fault``: the damaged copy tried to swap a held spare to SLVT
  and stopped with ODB-0368, so the check never saw its fault. The fault
  script now counts held cells without swapping them, and on M13's database
  it gave ``check_vt failed on the damaged input, as it must`` at 40.0%
  SLVT. The Vt check itself passed at 27.25%.

.. code-block:: text

   insertion flip-flops  6741 pins  min  218.7  mean  252.0  max  284.3 ps (limit 350)
   insertion macros        16 pins  min  200.1  mean  218.0  max  231.6 ps (limit 350)
   skew         84.2 ps over all sinks, macros included (limit 80)
   VIOLATION: skew is 84.2 ps, above 80 ps
   macros      -34.0 ps from the flip-flops' mean (min -51.9, max -20.3), reported only
   earliest    200.1 ps at u_blend/g_pixel[2].u_sram/u_macro/wclk
   latest      284.3 ps at u_input/tile_x[3]$_DFF_P_/CLK

The flip-flops alone spread over 65.6 ps, as in 1.1. The excess is in the
clock pins of color macros 2 and 3, at 200.1 and 203.5 ps, where the next
macro is at 216.1 ps. Their taps were chosen at the clock tree stage for
40 ps ahead of the flip-flops' mean and came out 48.5 ps ahead there (run
D12's tree) and 52 ps ahead after routing. About 8 ps more delay on those two
taps would bring the skew to the 77.2 ps of 1.1.

A probe on M14's final database swapped only the two tap buffers
(``rast_macro_clock_tap_6`` and ``_7``, BUFx12 in SLVT) to another Vt of
the same footprint, which needs no new wire, and ran ``clock-report`` again:

.. list-table::
   :header-rows: 1

   * - Tap buffers of color macros 2 and 3
     - Skew SS / TT / FF
   * - SLVT (as built)
     - 84.2 / 64.7 / 54.6 ps
   * - LVT
     - 76.9 / 60.5 / 52.1 ps
   * - RVT
     - 68.2 / 53.7 / 48.3 ps

With RVT taps the earliest sink at SS is color macro 0 at 216.1 ps and
every corner is below 1.1's figure. The macros' clocks then come later, so
their input hold at FF must be repaired again, and the change belongs in
the flow (a trim of the macro taps on the extracted database, ahead of the
ECO stage's hold round) and a new release run. Neither was done in this
session.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 (M11)
     - 1.2 candidate (M13, M14)
   * - Placed cells, logic cells of the synthesized netlist
     - 54,557, 47,591
     - 55,514, 47,591
   * - Spare cells
     - none
     - 700 in 70 groups (west 30, centre 30, east 10), 30 in the reserved
       pins' group, 17 reserved pin buffers
   * - Placed fill (sign-off utilisation)
     - 59.2%
     - 59.8%
   * - Frozen netlist fill of the core (check-outline)
     - 55.88%
     - 55.88%
   * - Setup WNS at SS, extracted
     - +11.0 ps
     - +14.8 ps
   * - Hold WNS at FF / TT / SS
     - +2.6 / +11.3 / +24.7 ps
     - +1.0 / +12.0 / +24.6 ps
   * - Insertion at SS / TT / FF (latest sink)
     - 288.5 / 219.1 / 181.9 ps
     - 284.3 / 215.2 / 178.2 ps
   * - Skew at SS / TT / FF
     - 77.2 / 59.6 / 50.8 ps
     - 84.2 / 64.7 / 54.6 ps
   * - Port skew at SS
     - 34.5 ps
     - 31.7 ps
   * - Hold buffers at global routing (hold-classes)
     - 1,903
     - 2,051 (functional 259, shift within a group 190, shift between
       groups 265, ports 1,337)
   * - Timing ECO stage
     - nothing to repair
     - 5 hold cells at depth macro inputs (FF)
   * - SLVT share
     - 27.6%
     - 27.25%
   * - Power (workload, TT, estimate)
     - 81.1 mW
     - 81.6 mW
   * - Static IR drop, worst rail (estimate)
     - 1.78% on VSS at color macro 1
     - 1.95% on VSS at ``delaybuf_12_clk``, a clock delay buffer just east
       of the depth macro wall (40.55, 55.62 um)

The 70 spare flip-flops lengthen the chains to 421 and 422 and add 36 shifts
between clock groups, which is most of the 148 extra hold buffers.

Release record
--------------

``make release-record`` wrote ``runs/release_1_2/`` from the final database
and GDS: 125,827 instances (55,514 logic, 66,211 fill, 4,094 taps, 8
macros) and the digests of 46 GDS layers, 18 of them base layers.

Run M15, with the trim
----------------------

Run M15 is one ``make signoff`` at 8 threads from a clean checkout of
ce15e05, which adds the trim to the ECO stage. The flow repeated M14 up to
the ECO stage. Its slow round trimmed the two taps and its fast round
repaired the same 5 hold endpoints as in M14:

.. code-block:: text

   eco slow: rast_macro_clock_tap_6 -13.5 ps from its target, now -5.8 ps as BUFx12_ASAP7_75t_L
   eco slow: rast_macro_clock_tap_7 -10.8 ps from its target, now -2.0 ps as BUFx12_ASAP7_75t_L
   eco slow: 2 taps trimmed, nothing to route

``clock-report`` on M15's final database, run by hand beside the build:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest sink
     - Skew, 1.1 (M11)
     - Skew, M14
     - Skew, M15
   * - SS
     - 284.3 ps
     - 77.2 ps
     - 84.2 ps
     - 76.9 ps
   * - TT
     - 215.2 ps
     - 59.6 ps
     - 64.7 ps
     - 60.5 ps
   * - FF
     - 178.2 ps
     - 50.8 ps
     - 54.6 ps
     - 52.1 ps

The sign-off command on M15's database gave ``SIGNOFF PASS`` with 28 checks
passed and the same figures as M14 (setup +14.8 ps at SS, hold +1.0 ps at
FF, 81.56 mW), so the trim cost no slack that sign-off sees.

M15's own checks and the release bars
-------------------------------------

M15's own checks ran to their end at 10:44, after its release record, and
every one passed with its fault demonstration, ``clock-report`` among them:

.. code-block:: text

   skew         76.9 ps over all sinks, macros included (limit 80)
   clock_report SS: clean
   skew         60.5 ps over all sinks, macros included (limit 80)
   clock_report TT: clean
   skew         52.1 ps over all sinks, macros included (limit 80)
   clock_report FF: clean

The latest sink at SS is still ``u_input/tile_x[3]`` at 284.3 ps, and the
earliest is now a color macro's clock pin at 207.4 ps. M15 is therefore the
run that releases 1.2 at ce15e05, and ``clock-skew`` is closed.

Run R12 then ran ``signoff run signoff/moraine_rast.toml --release``, with an
output folder of its own, on M15's database, from a checkout whose
``runs/signoff.csv`` holds M15's rows (e657330):

.. code-block:: text

   SIGNOFF PASS moraine_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check is among the 29, so the committed record matches the
release database.

Release 1.2 kept M15's records, but ce15e05 itself does not hold them: its
``runs/signoff.csv`` and ``runs/release_1_2/`` are M14's, which differ in
the two tap buffers and the figures that follow from them. They were
committed at e11e9d3, and every later commit holds them.
