Moraine-RAST release notes
==========================

Release 1.3
-----------

Release 1.3 of ``moraine_rast`` carries 1.2.1's function in its RTL and is
laid out again on new base layers, at 1.1's outline, pins, pin order, chain
pin offsets and M9 straps, so that it drops into the column in place of
1.2.1. It leaves the top level margins that 1.2.1 did not: hold at FF of at
least 6 ps inside the block, and a static IR drop well under the 2% limit.
It also mends two RTL faults and two holes in the constraints. Run M26
built it with one ``make signoff`` at 8 threads from a clean checkout of
dca687b with an empty ``build/`` and the lock beside it. Release 1.3 is
dca687b, and M26's record was committed after it.

.. list-table::
   :header-rows: 1

   * - Change
     - Result in M26
   * - Hold margin: the ECO stage repairs FF hold below 6 ps and checks its
       result, and the configuration has goals on hold and setup
     - hold 6.7 / 14.0 / 19.6 ps at FF / TT / SS in every mode,
       setup 12.2 ps at SS
   * - Supply grid: an M5 pair at every macro keep-out edge, M8 at 10.8 um
     - static IR 1.10% on VSS and 0.88% on VDD (estimates)
   * - Clock: taps aimed from the latest flip-flop, trimmed by drive and Vt,
       far leaf buffers moved to their flip-flops and far sinks to a nearer
       leaf, the raster setup's pass register clocked about 35 ps early
     - skew 70.9 / 57.7 / 51.3 ps at SS / TT / FF, insertion
       293.3 ps at SS, clock slew at most 36.8 ps at TT
   * - ``l2_last`` gated with the synchronized reset
     - low whenever ``l2_valid`` is low, reset included (bench, every run)
   * - Type-4 descriptor loaded in one cycle
     - 60 one-quad triangles in 177 cycles for type 3 and type 4 (236 for
       type 4 before)
   * - ``shift`` constraints hold the flip-flops' SE pins, not ``scan_en``
     - every register behind a clock gate timed in shift
   * - Macro setup and hold checks derated by 10%
     - 55 ps each, met at sign-off
   * - ECO stage: the router's full checker reads each routing session's
       result, and a held net in a marker beside a changed net is routed
       again in a new session
     - three held nets routed again in the hold round, sign-off routing
       check clean (M25 failed it on one M4 corner spacing error)
   * - Sign-off command
     - ``SIGNOFF PASS``, 28 checks passed
   * - Own checks
     - all pass and all fail on their damaged inputs

What differs from 1.2.1 in what was run and not run:

- The bench gained checks and keeps its twelve runs: ``l2_last`` in every
  cycle of every run, a reset case with the beat of quad 63 refused while
  ``rst_n`` falls, and the rate of one-quad triangles of both types in the
  ``credit`` run. Both new checks fail on 1.2.1's RTL.
- The mutants are drawn over every module again (30 of 30, and 18 of 20 in
  control). Survivors 96 and 103 are 1.2's, and the weakness that 1.2.1's
  mutant 10 showed is listed, although 1.3's draw does not contain it.
- The model comparison judges the rising and the falling edge of every
  port path separately.
- The scripts and patches of 1.2.1's metal-only change stay in
  ``eco/1.2.1/``, outside the build and CI. They run at b9ee594.

Release 1.2.1
-------------

Release 1.2.1 of ``moraine_rast`` makes a tiler beat accepted with a
reserved bit set (``tiler_data[255:239]``) raise the error event, and
changes nothing else. It is made in metal only on release 1.2's final
database, from the RTL and bench patches and the stage scripts in
``eco/1.2.1/``, and signed off with ``signoff/moraine_rast_1_2_1.toml``. Run
M17 built both releases with one ``make signoff`` at 8 threads from a clean
checkout of b9ee594 with an empty ``build/`` and the lock beside it.
Release 1.2.1 is b9ee594, and M17's record was committed after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in M17
   * - Base
     - 1.2 rebuilt to GDS equal to ``runs/release_1_2/``
       (``check_base: clean``), and ``SIGNOFF PASS`` with
       ``signoff/moraine_rast.toml`` against the committed 1.2 figures
   * - Stage
     - 21 spares taken, 216 nets routed (45 changed ones and 171 signal
       wires over the fix's cells), 0 router violations, no cell added,
       removed, moved or resized (125,827 with fill)
   * - Sign-off command
     - ``SIGNOFF PASS``, 30 checks passed, frozen among them (base layers,
       pins, pin order, outline and clock tree held, 209 nets rerouted), and
       the fault with one reserved pin left open failing ``structure``
   * - Own checks
     - all pass on 1.2.1 and all fail on their damaged inputs, in a patched
       copy of the project
   * - Masks
     - M1 to M7 and V1 to V6 differ from 1.2's GDS, no base layer does
   * - New paths
     - setup +87.8 ps at SS from the reserved pins against the 470 ps
       budget, hold +49.8 ps at FF, extracted
   * - Hand-off views
     - written from the 1.2.1 database by ``make views``
   * - Release bars
     - ``signoff run --release`` on M17's database passed (run R121, 31
       checks, the record among them)

What differs from 1.2 in what was run and not run:

- The mutants of 1.2.1 are drawn in the input unit and the top level only,
  where the change is. Mutant 10 (the stencil read mask's reset value)
  survives and is listed in ``signoff/pending``, since no port can show it.
- The patched bench keeps its twelve runs. The errors run sets the reserved
  bits alone, with each other tiler error, on a plane beat, in the skid
  buffer and during reset, and fails on 1.2's RTL.
- The sign-off netlist is synthesized from the 1.2.1 RTL (51,484 cells).
  The layout keeps 1.2's cells, and the equivalence and LVS checks compare
  the two.
- 171 signal wires beside the fix's cells were routed again with the
  changed nets (run E121). Every clock wire and every other signal wire is
  1.2's.

Release 1.2
-----------

Release 1.2 of ``moraine_rast`` is commit ce15e05. It is release 1.1 with
700 spare cells in 70 groups, 30 more for the reserved pins' fix and held
buffers on the 17 reserved tiler pins, at the 1.1 outline and with 1.1's
RTL, pins, chain offsets and straps. Run M15 built it with one ``make
signoff`` at 8 threads from a clean checkout of ce15e05, gave ``SIGNOFF
PASS`` (28 checks passed), wrote the release record and passed every own
check, ``clock-report`` included (76.9 / 60.5 / 52.1 ps of skew at SS / TT /
FF). Run R12 passed the release bars on its database. Run M17 rebuilt the
same base from a later commit and signed it off again.

The first candidate, be0d90e (run M14), failed the own clock report at SS
with 84.2 ps of skew: the taps of two color macros came out 52 ps ahead of
the flip-flops' mean instead of 40. The ECO stage now trims such a tap by
its buffer's Vt on the extracted wires, which needs no wire change. The
record files in ce15e05 are M14's, and M15's were committed at e11e9d3.

Release 1.1
-----------

Release 1.1 of ``moraine_rast`` is commit 62c07c8, with the RTL frozen at
commit 155e26d and built at two blend lanes. It has release 1.0's function,
ports and targets in a smaller outline: the raster was redesigned for area
(17,401 cells against 29,659), and the core, not the die, is sized at 56%
fill. Run M11 built it with one ``make signoff`` at 8 threads from a clean
checkout with an empty ``build/`` folder and the lock beside it, from
synthesis to GDS with the ECO stage, the hand-off views, the whole sign-off
command and every own check, in 1 h 38 min (22:30 to 00:08). The sign-off command gave
``SIGNOFF PASS``, and every own check passed on the final database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in M11
   * - Flow
     - routed with 0 router violations after 6 iterations; the ECO stage
       found setup +11.0 ps at SS and hold +2.6 ps at FF on the extracted
       database and passed it through
   * - ECO stage: the router's full checker reads each routing session's
       result, and a held net in a marker beside a changed net is routed
       again in a new session
     - three held nets routed again in the hold round, sign-off routing
       check clean (M25 failed it on one M4 corner spacing error)
   * - Sign-off command
     - ``SIGNOFF PASS``, 28 checks passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable)
   * - Own checks
     - all pass, and all fail on their damaged inputs
   * - Hand-off views
     - written from the final database by ``make views``
   * - Landing check
     - ``make ci`` on a clean clone of 68aa782 (62c07c8 and a reporting
       script) with an empty home folder passed in under 20 min at 4 threads,
       beside run M11

What differs from 1.0 in what was run and not run:

- The raster's three contract assertions ran in every bench run on the RTL.
  The assertions are not in the netlists, so gate-level runs do not check
  them.
- Mutants 96 and 103 survived and are listed in ``signoff/pending`` under
  own keys, with their causes. No port-level test can show mutant 103.
- Coverage by the design's own bench alone, which binds at a release, is
  99.5% of lines and 97.6% of branches. After M11, ``signoff run --release``
  on M11's database, with an output folder of its own, passed (29 checks,
  the record among them).
- The DRC deck again ran on part of the die, and 21,367 markers in the rules
  that stock blocks also break were counted but not judged.
- The IR estimate before the outline was frozen (``make ir-estimate``) has
  no activity of its own and only compares grids. The sign-off figure is
  1.45% on VDD and 1.78% on VSS, with 8.3 mW for each macro as in 1.0, so it
  is an estimate in the same way.
- Power is 81.1 mW, of which 66.8 mW is the macros' estimate.
- The ECO stage had nothing to repair, so its repair path did not run in
  M11.

Release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (run M10)
     - 1.1 (run M11)
   * - Synthesized cells
     - 63,186
     - 50,928
   * - Raster cells, synthesized
     - 29,659
     - 17,401
   * - Placed logic cells
     - 58,954
     - 47,591
   * - Hold buffers
     - 3,821
     - 1,903
   * - Core fill, frozen netlist with scan twins and macros
     - 56.3%
     - 55.9%
   * - Die
     - 115.938 x 173.88 um, 20,159.3 um2
     - 106.38 x 159.57 um, 16,975.1 um2
   * - Power (workload, TT, estimate)
     - 83.4 mW
     - 81.1 mW
   * - Static IR drop (estimate)
     - 1.90%
     - 1.78%
   * - Setup WNS at SS
     - +17.8 ps
     - +11.0 ps
   * - Hold WNS at FF / TT / SS
     - +2.3 / +9.3 / +19.7 ps
     - +2.6 / +11.3 / +24.7 ps
   * - Insertion, SS / TT / FF
     - 287.8 / 219.2 / 183.3 ps
     - 288.5 / 219.1 / 181.9 ps
   * - Skew, SS / TT / FF
     - 67.5 / 53.2 / 46.7 ps
     - 77.2 / 59.6 / 50.8 ps
   * - SLVT share
     - 22.3%
     - 27.6%

Everything else in the notes on release 1.0 below holds for 1.1 as well.

Release 1.0
-----------

Release 1.0 of ``moraine_rast`` is commit c2b9e73, with the RTL frozen at
commit 24ed05c and built at two blend lanes. Run M10 built it with one
``make signoff`` at 8 threads from a clean checkout with an empty ``build/``
folder, from synthesis to GDS with the ECO stage, the hand-off views, the
whole sign-off command and every own check. The sign-off command gave
``SIGNOFF PASS`` with an empty pending list, and every own check passed.
Commits after c2b9e73 in the release change only documents and run records.

What was run in 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - What ran
     - Result in M10
   * - Flow
     - synthesis, floorplan, placement, clock tree, global and detailed
       routing, the ECO stage, fill and GDS
     - routed with 0 router violations, ECO stage with 3 hold buffers on 6 routed nets and 0 violations
   * - Sign-off command
     - ``signoff run signoff/moraine_rast.toml --record`` on every item:
       lock, design, bench, coverage, mutants, gate-level simulation,
       size, equivalence, structure, crossings, placement, macros, grid,
       routing, power, IR drop, DRC, LVS, corners, parasitics, slack,
       clocks, electrical, SDC, constraints, exceptions and goals
     - ``SIGNOFF PASS``
   * - Release bars
     - ``signoff run signoff/moraine_rast.toml --release`` on M10's final
       database, after M10
     - ``SIGNOFF PASS``, with the benches at 4 and 8 lanes left out of
       coverage (lines 99.5%, branches 97.4%)
   * - Own checks
     - ``scan-sim``, ``xcheck``, ``column-sim``, ``elab-lanes``,
       ``check-vt``, ``check-outline``, ``check-chain-pins``,
       ``check-column``, ``clock-report`` and ``compare-models``, each also
       on a damaged input, where it must fail
     - all pass, and all fail on their damaged inputs
   * - Hand-off views
     - ``make views``: GDS, LEF, netlist, SPEF, SDC of each mode, pin-order
       file, and an early and a late Liberty view at SS, TT and FF
     - written from the final database
   * - Landing check
     - ``make ci`` on a clean clone of c2b9e73 with an empty home folder
     - passed in 16.6 minutes at 4 threads, beside run M10

What was not run in 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Some checks ran in part, or not at all, and their figures must be read with
that in mind:

- The DRC deck ran on 44 of the die's 216 windows, which is what the sign-off
  command checks on a die of this size. The router's own check covered the
  whole die and found no violation. In the checked windows, the deck's
  markers in the 16 rules that stock ASAP7 blocks also break were counted
  but not judged.
- ASAP7 has no LVS deck. The sign-off command traced the GDS's metal and vias
  to the cells' pins (no opens, no shorts, every port labelled) and extracted
  no devices.
- The kit has no antenna rules, so no antenna check ran.
- The SRAM macros are black boxes in DRC and LVS, taken as their LEF pins.
- No flat timing of the column was run. The block is the only level, and the
  chain seam between two instances rests on the 330 ps budgets at each end.
  The column was checked by geometry (``check-column``) and by an
  eight-instance RTL simulation (``column-sim``), not by a merged GDS.
- Mutants are drawn at the built lane count of two. The other legal counts,
  4 and 8, ran the blend-order bench only.
- Scan was checked by a shift simulation through every chain of the final
  netlist. No test patterns were generated and no fault coverage is given.
- Switching activity comes from a simulation without cell delays, so the
  power figure leaves out glitch power.
- The kit has one set of extraction rules, so the same wire parasitics serve
  SS, TT and FF, and only the cells change between corners.
- The command set mutant 105 (the raster walk's load held at 1) aside, and
  mutant 96 survived. It removes a term of the blend hazard that only
  8 lanes can reach, while mutants are drawn at 2.

Estimates in 1.0
~~~~~~~~~~~~~~~~

The SRAM macro has only a typical timing and power view. Every figure that
rests on it is an estimate:

- setup and hold at SS and FF on every path that starts or ends at a macro,
  which carry a 10% derate on the macro's typical arcs;
- the macros' clock pin load in the insertion and skew figures at SS and FF;
- power, of which 66.8 mW of the 83.4 mW total is the macros' share, since
  each macro counts the 5.9 mW that its typical view gives at the workload's
  activity plus the 2.5 mW that the specification assumes;
- the static IR drop (1.90% on VDD, 1.85% on VSS), which takes the same
  8.3 mW for each macro.

The Liberty models' port paths end at registers, not at the macros, so the
models' comparison with the extracted block does not rest on the macro's
view.
