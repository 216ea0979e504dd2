Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
Every row below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. A row says "open" until its
covering test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - The depth forward select took in-flight results, then read data, then
       the clear value. On the second tile a first touch compared against the
       previous tile's depth, and an op two cycles behind saw a stale clear
       flag and tested against the clear depth.
     - Per sample: youngest covering in-flight result, else the clear value
       where the registered flag is clear, else the read data (specification,
       Depth update path).
     - bench run ``overlap``
   * - 2
     - high
     - The resolve could start while the tile's last quad still waited for
       ``quad_ready``, and then read the clear color for it or blend it into
       the next tile.
     - Quads are counted when they enter the quad FIFO. The resolve waits for
       an empty FIFO and port register, every counted quad returned and the
       blend pipeline drained.
     - bench run ``drain``
   * - 3
     - high
     - Quads outstanding at the shader had no bound, so a count sized for one
       tile wrapped under overdraw. A stray return wrapped the count and hung
       the next TILE_END.
     - Credit limit of 64 quads. A stray return is accepted, writes nothing
       and raises the error event.
     - bench run ``credit`` (issue stops at exactly 64 quads outstanding)
   * - 4
     - high
     - Registered ready and valid outputs stayed high on the edge at which
       reset took effect, so a beat was accepted and lost.
     - Synchronous assertion and release of the synchronized reset, which
       gates the four handshake outputs after their registers.
     - bench run ``reset``
   * - 5
     - high
     - The depth pipeline had no place to stop for ``quad_ready``. Freezing it
       lost a read word, and a held first-touch write deadlocked the color
       port.
     - A FIFO after the depth result. Issue stops on FIFO credit, and cycles
       1 to 3 never stall.
     - bench run ``stalls``
   * - 6
     - high
     - A first-touch clear fill of the color macros took the color write port
       for a whole tile, so the depth figure depended on the shader's queue
       (320 cycles at a queue of 16).
     - No clear fill. One flag per word, 512 depth and 512 color, and the
       blend unit writes the whole word on its first write.
     - bench run ``workload`` (``depth_tile_cycles`` of 128)
   * - 7
     - high
     - The macros need 50 ps of hold on all 1,152 inputs at every corner,
       about four buffers each from a flip-flop at the fast corner.
     - The macro clock pins come off the tree before it is built and hang on
       a tap about 40 ps ahead of the flip-flops, inside the 80 ps skew.
     - run F6: the macros' clocks come 33 to 47 ps ahead of the flops'
       mean, clock tree repair inserted 2,472 hold buffers, and routed hold
       at FF missed by 6.7 ps on 25 input-port endpoints (left to the ECO,
       run E7); hold at SS was met
   * - 8
     - medium
     - The blend hazard check compared only consecutive quads. At 8 lanes a
       quad takes 2 cycles, so in the order P Q P the second P read the old
       word.
     - The hazard window is counted in cycles from a read to the landed write
       of the same word, whatever lies between.
     - bench run ``blend_order`` at 2 lanes, and the extra benches at 4 and 8
   * - 9
     - medium
     - Choosing ``BLEND_LANES`` nearest 50,000 cells picked 5, which needs the
       same 4 cycles a quad as 4 lanes.
     - Legal values are 2, 4 and 8, and any other stops elaboration.
     - ``make elab-lanes`` in CI: 2, 4 and 8 elaborate, 3, 5, 6 and 7 stop
   * - 10
     - medium
     - The echo in ``color_data[159:128]`` had to carry a screen position,
       blend enable and write mask, 39 bits in 32.
     - ``quad_data`` carries the tile position. The echo carries only quad,
       blend enable and write mask (23 bits).
     - bench run ``random`` (round trip at tile 255, 255, quad 63)
   * - 11
     - medium
     - Resetting one instance cleared its chain register, so events from the
       cores north of it were lost while it stayed in reset.
     - The 28 pass-through chain flip-flops have no reset.
     - ``make column-sim``: eight instances, one held in reset while the
       others raise events
   * - 12
     - medium
     - The center held about 60% of the cells and faced all 1,680 macro
       signal pins, while the east strip stayed under 17% used.
     - East strip of about 3 um with port buffers only, link registers at the
       east edge of the center, and the center widened to about 50 um.
     - runs P4 and P5: the floorplan check in CI reads west 55.6%, center
       49.8% and east 41.2% after placement; run G6: no global route
       overflow on any layer
   * - 13
     - medium
     - The stock clock tree reached 480 ps of insertion and put the SRAM clock
       pins on a separate tree 150 ps early.
     - Own recipe: M5 clock wire model, BUFx12 trunk, macro pins on an early
       tap, gates placed with their groups.
     - runs C6 and F6: the clock report gives at most 312 ps of insertion
       and 66 ps of skew at SS after the tree, macros included; sign-off
       on the routed design reads 264 ps of latency and 44.6 ps of skew
   * - 14
     - medium
     - A fallback split each wall into two columns below a 140.4 um core
       height, which left a center of about 24 um at 95%.
     - Four-high walls flush with one core edge are kept down to a 134.4 um
       core height. A smaller outline needs a new plan.
     - run F1: at a core height of 134.46 um both walls fit, but the
       netlist fills 91.3% of the core and the macro step stops

Release 1.1
-----------

The plan for release 1.1 (a smaller raster and a smaller outline) was reviewed
against the requirements and the release 1.0 design, by reading its RTL, flow
scripts and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 15
     - high
     - The core sizing divided the cell and macro area by 56% and made that
       the die, so the core inside the 1.08 um margin came out about 58%
       full (628 rows and 57.8% on the 1.0 netlist), with the center rising
       toward 57% against a placement density of 0.62.
     - The core is sized so that the synthesized cells with their scan twins
       and the macros fill at most 56% of it, then the margin is added and
       the die taken to 1.5 times as high as wide (specification,
       Floorplan). ``check-outline`` judges the fill of the frozen netlist.
     - ``make check-outline`` (55.88% of the core) and its fault
       demonstration on a die 10.8 um narrower (62.34%, named); center
       51.4% at placement against 50.2% in 1.0 (run P11)
   * - 16
     - high
     - A stage added between the raster's issue decision and its op register
       leaves a quad uncounted for a cycle, so with ``quad_ready`` low the
       quad FIFO takes a ninth entry or a 65th quad reaches the shader. A
       raster stage left out of ``raster_idle`` lets STATE change under a
       quad or the resolve start early.
     - Both are contracts in the specification (Internal interfaces), with
       assertions in ``rast_raster``. The new raster adds no stage behind the
       issue decision, and ``raster_idle`` covers the setup, the walk, the
       tested quad and the op register.
     - the locked testbench (runs ``stalls``, ``credit`` and ``state``) with
       the three assertions active in every run
   * - 17
     - medium
     - Hold buffers do not size the outline, and counts taken on the 1.0
       floorplan do not carry over. The chains are stitched before the tree
       exists, so their order cannot follow the tree's leaves.
     - The chains are ordered at stitch time by clock group: the flops of
       each clock gate stay together in their band. Counted by class on the
       1.1 floorplan before and after.
     - runs H11 and M11 (``scripts/hold_classes.tcl``)
   * - 18
     - medium
     - The M9 straps sat at a fixed 21.6 um pitch from the core edge. A
       narrower die loses a pair, and a narrower west column moves the depth
       wall (33 mW) off its pair, with IR drop at 1.90% of 2%.
     - The M9 pairs are placed from the walls: one pair centred on each wall
       and the pitch nearest 21.6 um between them (specification, Power
       grid). Static IR is estimated on the placed candidate.
     - IR estimate on the placed 1.1 candidate (run P11), static IR in the
       sign-off run (run M11)
   * - 19
     - medium
     - The plan's cause of the raster's size came from run S1, counted at 4
       lanes before the setup was re-pipelined. In 1.0 the excess is in the
       setup, the sample stage and triangle constants kept three times.
     - The cause is written from a measured table of the 1.0 netlist before
       any change.
     - run A0 (``scripts/area_table.py``), then runs A1 to A3

Releases 1.2 and 1.2.1
----------------------

The plan for release 1.2 (spare cells at the 1.1 outline) and release 1.2.1
(the reserved-bit error, made in metal only) was reviewed against the
requirements and the release 1.1 design, by reading its RTL, bench, flow
scripts and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 20
     - high
     - Port buffering only buffers inputs that have loads, and the 17
       reserved tiler pins have none, the same gap that left the scan ports
       bare in run F6. A fix in metal would then have to take the pins
       straight into spare gates, which breaks the port-buffer rule. The
       pins are also at the north end of the west edge, about 66 um from the
       type decode, with some 380 ps of the cycle left at SS.
     - Release 1.2 puts a held buffer on every reserved pin, output open,
       and a spare group sized for the fix between the pins and the error
       register. The fix is mapped and timed on a 1.2 candidate before 1.2
       is frozen.
     - run D12 (the fix mapped and timed on the candidate: +94.8 ps setup at
       SS, +48.6 ps hold at FF) and run M17 on release 1.2 (+87.8 ps and
       +49.8 ps extracted, electrical check with port buffers passed with the
       1.2.1 configuration)
   * - 21
     - high
     - The bench draws every unused bit at random, the reserved ones too. On
       the 1.2.1 netlist almost every beat would raise the error, so the
       bench fails, and a model change alone would bury every other error
       case and the stray-return case under reserved-bit errors.
     - Random fill keeps bits 255:239 at 0. Only the error run sets them:
       each alone, with each other tiler error, on a plane beat, on a beat
       held in the skid buffer and during reset, still in twelve runs. The
       interface description and the model's error rule change together with
       the bench.
     - the bench patch ``eco/1.2.1/bench.patch`` (12 runs pass on the 1.2.1
       RTL, the errors run fails on 1.2's), mutants in the input unit and the
       top level and gate-level runs on the 1.2.1 netlists (run M17; mutant
       10 survives and is listed)
   * - 22
     - high
     - A spare scan flip-flop with its clock tied is an unclocked register
       that breaks its chain, and one left off the chains fails the shift
       simulation. On the tree, some 70 new sinks meet an SS skew that had
       2.8 ps to spare.
     - The spare flip-flops are added before the stitch, clocked from the
       free tree, with scan enable on ``scan_en`` and only D tied. They are
       chained and balanced like every other flip-flop, and insertion and
       skew are compared with 1.1 at every corner.
     - ``scan-sim`` on the 1.2 final netlist (runs M14 and M15), the CI
       placement check (no unclocked register), and ``clock-report`` per
       corner against 1.1 (run M14: SS skew 84.2 ps failed; run M15, with two
       macro taps trimmed by Vt: 76.9 / 60.5 / 52.1 ps against 1.1's 77.2 /
       59.6 / 50.8 ps)
   * - 23
     - medium
     - Including the base configuration in the 1.2.1 one would bring along
       its design file, which names the 1.2 RTL, and its ``unread_input``
       entry for the reserved bits, so the RTL check fails and a reason that
       is no longer true stays in.
     - 1.2.1 has a configuration of its own: the patched RTL, the netlist
       synthesized from it, and a frozen table that holds base layers, pins,
       pin order, outline and clock tree to the 1.2 database. It has no entry
       for the reserved bits.
     - sign-off of 1.2.1 with ``signoff/moraine_rast_1_2_1.toml`` (runs E121
       and M17, ``SIGNOFF PASS``), whose fault leaving ``tiler_data[247]``
       open fails ``structure``
   * - 24
     - medium
     - The flow's timing ECO stage adds and resizes cells and fills again,
       so a change made before it, or any repair after it, is not metal-only.
       The frozen check compares against a base rebuilt in the same run,
       which says nothing about whether that rebuild matches the 1.2 masks.
     - The change goes onto 1.2's final database after the timing ECO
       stage, in a stage that runs no repair and stops on any added, moved
       or resized cell. Release 1.2 records its placed instances and a
       digest of its GDS base layers, and the rebuilt base is compared with
       them before the change is applied.
     - run M17: ``check_base: clean`` on the rebuilt base before the
       change, no cell added, removed, moved or resized, and ``mask-diff``
       listing only metal and via layers; ``check-base-fault`` on a moved
       cell (runs M15 and M17)

Release 1.3
-----------

The plan for release 1.3 (hold and IR-drop margins for the top level, on new
base layers with the 1.2.1 function in the RTL) was reviewed against the
requirements and the release 1.2.1 design, by reading the flow scripts, the
ECO stage, the spare checks, the sign-off configuration and the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 25
     - high
     - The ECO stage took hold work only below 0 ps, in its work list and
       its delay-cell fallback, and passed a database at +1.0 ps through
       unchanged. Lowering every stage's margin to 6 ps would take global
       routing below its 7 ps, while extraction costs up to 10 ps at macro
       inputs. Nothing stopped the FF hold round from eating SS setup below
       10 ps.
     - The ECO stage treats FF hold below +6 ps as work in its work list,
       repair and fallback, global routing keeps 7 ps, and a closing check
       on the extracted result fails the stage below +10 ps of setup at SS
       or +6 ps of hold at FF. Goals on ``hold_slack_ns`` and
       ``setup_slack_ns`` in the sign-off configuration.
     - release run M26: the goals passed in the sign-off command (hold at
       FF +6.7 ps in every mode, setup at SS +12.2 ps) and the
       ECO closing check met both limits; the closing check failed at
       5.94 ps on run P13b's result, as it must
   * - 26
     - high
     - The 1.2.1 RTL synthesized to 51,484 cells against 50,928 and was
       never floorplanned, while the 1.1 outline had about 20 um2 under 56%
       fill.
     - The new netlist is floorplanned and ``check-outline`` run first. The
       reserved-bit check went into a module of its own. Inline it gave
       56.25% (the input unit kept its size, but ABC mapped several
       unchanged units differently), with the module 55.68%.
     - run S13: ``check-outline`` clean at 55.68% on the 1.3 netlist (56.25%
       inline); with the mends of run S14 55.97%, clean in release run
       M26
   * - 27
     - medium
     - The rails at both walls ended in stubs fed from one side. At the
       depth wall a strap pair lay inside the pin keep-out, so the rails
       from 40.07 um first met a strap at 44.6 um, and at the color wall
       they ended 3.2 um past the last pair. Clock taps and hold cells sit
       on those ends.
     - An M5 pair with its vias on the rail ends at every keep-out edge of
       both walls, and M8 at 10.8 um, since the color wall's M7 straps
       carried its current up to 10.8 um to M8. M9 straps, pins and
       outline are unchanged.
     - run H13 (M17's sign-off powers on the regenerated grid: 1.10% on
       VSS, 0.88% on VDD, with the rail drop along both walls), the placed
       estimate of run M18 (0.79%), and static IR in release run M26
       (1.10% on VSS, 0.88% on VDD, and 3.22 to 6.05 mV on the worst VSS
       rail at the macro wall edges)
   * - 28
     - medium
     - The spare insertion stopped on a reserved pin with loads (FLW-0942,
       run E15), the spare checks and the floorplan fault expected a held
       buffer on each reserved pin, and the base configuration allowed the
       reserved bits unread.
     - Ordinary port buffers on the reserved pins, the 30-cell group kept as
       free spares by the same rule, the checks and the fault changed to a
       port buffer, the ``unread_input`` entry removed.
     - CI's flow through global placement and the floorplan check with the
       fault ``tiler_data[250] has no port buffer of its own`` (run S13);
       ``check-spares`` and its fault passed in release run M26
   * - 29
     - medium
     - Skew at SS came from the latest flop 32.3 ps above the flop mean,
       taps aimed 40 ps ahead of the mean and a Vt trim that left taps up
       to 5 ps early, 72 to 78 ps in all, so 76.9 ps was an outcome, not a
       bound.
     - Taps are aimed 72 ps ahead of the latest flop, and the ECO stage
       slows a tap more than 3 ps early to the fastest of nine buffers
       (x12, x10 and x8, each in SLVT, LVT and RVT) that lands no earlier.
       The FF hold round after the trim repairs the macro inputs.
     - ``clock-report`` of release run M26: 70.9 / 57.7 / 51.3 ps
       at SS / TT / FF, insertion at most 293.3 ps, with 6 of the 8 macro
       taps trimmed by the ECO stage. In run M19 the
       sign-off command failed ``clocks`` on the slew at one flip-flop's
       clock pin (133 ps at TT), whose leaf buffer the tree builder put
       107 um away; the tree stage now moves such sinks (run C13)
