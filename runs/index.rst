Runs
====

Every run that decided something, failed ones too. Timing is at SS with 5%
OCV and 28 ps of setup uncertainty, and at FF for hold. Placement figures use
ideal clocks and estimated wires, and rest on the macros' typical-only view,
so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Die area (um2)
     - Record
   * - S1
     - 4 lanes, first full RTL
     - synthesis
     -
     -
     -
     -
     -
     - 71,345
     - -
     - :doc:`s1_cell_count`
   * - P0
     - 4 lanes, first full RTL
     - detailed placement and repair
     - -30.8
     - -107
     - -11.2 (before hold repair)
     - not run
     - not run
     - 70,780
     - not recorded
     - :doc:`p1_placement`
   * - P1
     - 4 lanes, raster setup repipelined
     - detailed placement and repair
     - +16.1
     - 0
     - -11.1 (before hold repair)
     - not run
     - not run
     - 69,269
     - not recorded
     - :doc:`p1_placement`
   * - S2
     - 2 lanes
     - synthesis
     -
     -
     -
     -
     -
     - 63,154
     - -
     - :doc:`s1_cell_count`
   * - P2
     - 2 lanes, commit 4a64dd6, clean checkout through ``make ci``
     - detailed placement and repair
     - +2.7
     - 0
     - -11.6 (before hold repair)
     - not run
     - not run
     - 62,176
     - 20,281
     - :doc:`p2_placement`
   * - P3
     - 2 lanes, commit 7f37237 (whole bench passes)
     - detailed placement and repair
     - +0.5
     - 0
     - -11.4 (before hold repair)
     - not run
     - not run
     - 61,872
     - 20,281
     - :doc:`p4_placement`
   * - C1
     - P3's placement, LVT tree
     - clock tree and repair
     - -0.03 (placement parasitics)
     - -0.03
     - +5.1 after 4,723 hold buffers
     - not run
     - not run
     - 68,333
     - 20,281
     - :doc:`c1_clock_tree`
   * - C2
     - P3's placement, SLVT tree
     - clock tree and repair
     - +4.6 (placement parasitics)
     - 0
     - +4.9 after 3,290 hold buffers
     - not run
     - not run
     - not recorded
     - 20,281
     - :doc:`c1_clock_tree`
   * - P4
     - 2 lanes, commit 24ed05c
     - detailed placement and repair
     - -6.9
     - -7.4
     - -11.2 (before hold repair)
     - not run
     - not run
     - 61,795
     - 20,281
     - :doc:`p4_placement`
   * - C4
     - P4's placement, SLVT tree, delay derate 0.7
     - clock tree and repair
     - -5.3 (placement parasitics)
     - not recorded
     - +4.7 after 3,244 hold buffers
     - not run
     - not run
     - not recorded
     - 20,281
     - :doc:`c1_clock_tree`
   * - G5
     - P4, taps within 60 um, hold margin 2 ps
     - global route and repair
     - +0.27
     - 0
     - +2.0
     - 0
     - not run
     - not recorded
     - 20,281
     - :doc:`c1_clock_tree`
   * - G6
     - P4 through C6
     - global route and repair
     - +0.26
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
     - 20,281
     - :doc:`f6_first_signoff`
   * - C6
     - P4, taps within 120 um
     - clock tree and repair
     - -5.3 (placement parasitics)
     - not recorded
     - +2.0 after 2,472 hold buffers
     - not run
     - not run
     - not recorded
     - 20,281
     - :doc:`c1_clock_tree`
   * - F1
     - P4's netlist at the smallest outline (498 rows)
     - floorplan, stopped at macro placement (MPL-0065)
     - 
     - 
     - 
     - 
     - 
     - 
     - 12,542
     - :doc:`f1_smallest_outline`
   * - P5
     - commit a48038e, clean checkout through ``make ci``
     - detailed placement and repair, 21 min 8 s
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - 20,281
     - :doc:`p4_placement`
   * - F6
     - P4 through C6, G6 and R6, flow of commit a48038e
     - GDS and full sign-off
     - +15.7 (func SS, extracted)
     - 0
     - -6.7 (func FF, 25 endpoints)
     - 0
     - 0 (router and deck)
     - 66,131 placed
     - 20,281
     - :doc:`f6_first_signoff`
   * - E7
     - F6's routed database
     - post-route repair, stopped in detailed routing
     - 
     - 
     - 
     - 
     - over 720,000 in the first pass
     - 
     - 20,281
     - :doc:`e7_eco`
   * - P6
     - commit 51d56b4, clean checkout through ``make ci``
     - detailed placement and repair, 22 min 10 s
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - 20,281
     - :doc:`p4_placement`
   * - R7
     - F6 with slew and hold repair after global routing, flow of commit 83ecf5c
     - GDS and full sign-off
     - +21.9 (func SS, extracted)
     - 0
     - -3.1 (func FF, 1 endpoint)
     - 0
     - 0 (router and deck)
     - 69,113 placed
     - 20,281
     - :doc:`r7_route_repair`
   * - V8
     - R7's final database, flow and sign-off views compared
     - hold timing only
     -
     -
     - -3.15 (FF, one and two corners alike)
     -
     -
     -
     - 20,281
     - :doc:`v8_hold_view`
   * - L8
     - R7's final database
     - Liberty views and comparison
     -
     -
     -
     -
     -
     -
     - 20,281
     - :doc:`l8_models`
   * - M8
     - commits 0589d88 and 1754272, clean checkout, ``make route`` then ``make signoff``
     - GDS, full sign-off and own checks
     - +17.9 (func SS, extracted)
     - 0
     - -10.6 (func FF, 13 endpoints)
     - 0
     - 0 (router and deck)
     - 66,491 placed
     - 20,159
     - :doc:`m8_closure`
   * - E8
     - R7's routed database, ``make eco``
     - post-route ECO to detailed routing
     - +21.9 (func SS)
     - 0
     - +1.6 (func FF, after one hold buffer)
     - 0
     - 0 (router)
     - R7 plus 1
     - 20,281
     - :doc:`e8_eco`
   * - M9
     - M8 through placement, clock tree on from commits d750af0 to f1e7137
     - GDS, ECO, full sign-off and own checks
     - +17.8 (func SS, extracted)
     - 0
     - +2.3 (func FF)
     - 0
     - 0 (router and deck)
     - 67,310 placed
     - 20,159
     - :doc:`m9_closure`
   * - M10
     - frozen RTL, release commit c2b9e73
     - GDS, ECO, full sign-off (``SIGNOFF PASS``) and own checks, from a
       clean checkout
     - +17.8 (func SS, extracted)
     - 0
     - +2.3 (func FF)
     - 0
     - 0 (router and deck)
     - 67,310 placed
     - 20,159
     - :doc:`m10_release`
   * - A0
     - release 1.0, commit c2b9e73
     - synthesis, cells per unit
     -
     -
     -
     -
     -
     - 63,186 synthesized
     - 20,159
     - :doc:`a0_area_1_0`
   * - A1 to A3
     - three raster redesigns, two flow probes
     - synthesis
     -
     -
     -
     -
     -
     - 50,928 synthesized (A2)
     - -
     - :doc:`a1_raster_area`
   * - P11
     - A2 raster, 1.1 outline
     - global route
     - +4.8 (func SS, estimated wires)
     - 0
     - +7.0 (func FF)
     - 0
     - not run
     - 54,557 placed
     - 16,975
     - :doc:`p11_outline`
   * - H11
     - P11 with the 1.0 chain order, against P11
     - global route
     - +8.4 and +4.8
     - 0
     - +4.9 and +7.0
     - 0
     - not run
     - 55,387 and 54,557 placed
     - 16,975
     - :doc:`h11_hold_classes`
   * - M11
     - A2 raster, 1.1 outline, release commit 62c07c8
     - GDS, ECO, full sign-off (``SIGNOFF PASS``) and own checks, from a
       clean checkout
     - +11.0 (func SS, extracted)
     - 0
     - +2.6 (func FF)
     - 0
     - 0 (router and deck)
     - 54,557 placed
     - 16,975
     - :doc:`m11_release`
   * - E11
     - release 1.0 rebuilt, ECO stage as released and windowed
     - post-route ECO to detailed routing
     - +17.8 (func SS)
     - 0
     - 3 hold buffers, 6 nets
     - 0
     - 0 (router)
     - 1.0 plus 3
     - 20,159
     - :doc:`e11_eco_turnaround`
   * - M12
     - landing commit 632b969 (release 1.1 and the windowed ECO stage)
     - GDS, ECO, full sign-off (``SIGNOFF PASS``) and own checks, from a
       clean checkout
     - +11.0 (func SS, extracted)
     - 0
     - +2.6 (func FF)
     - 0
     - 0 (router and deck)
     - 54,557 placed
     - 16,975
     - :doc:`m12_landing`
   * - R11
     - release 1.1 (checkout of c7a29e1 on the database of run M12)
     - ``signoff run --record`` only (``SIGNOFF PASS``, 28 passed), which
       wrote the release 1.1 record into ``runs/signoff.csv``
     - +11.0 (func SS, extracted)
     - 0
     - +2.6 (func FF)
     - 0
     - 0 (router and deck)
     - 54,557 placed
     - 16,975
     - :doc:`m12_landing`
   * - D12
     - release 1.2 candidate (1.1's RTL with spare cells)
     - global routing, then the 1.2.1 fix mapped as a dry run
     - +3.2 (flow, both corners); fix paths +94.8 (func SS, estimated)
     - 0
     - +7.0 (flow); fix paths +48.6 (func FF, estimated)
     - 0
     - not run
     - 6,741 scan flops, 70 spare groups
     - 16,975
     - :doc:`d12_dry_run`
   * - M13
     - cb671e8 (release 1.2 candidate), continued on be0d90e
     - detailed routing, then stopped in the ECO stage's routing (ODB-0370
       on a held spare); continued after the fix to sign-off and own checks
     - +14.8 (func SS, extracted)
     - 0
     - +1.0 (func FF)
     - 0
     - 0 (router and deck)
     - 55,514 placed
     - 16,975
     - :doc:`m14_release_1_2`
   * - M14
     - be0d90e (release 1.2 candidate), clean checkout
     - GDS, ECO, full sign-off (``SIGNOFF PASS``), own checks (clock-report
       fails at SS: 84.2 ps skew), release record
     - +14.8 (func SS, extracted)
     - 0
     - +1.0 (func FF)
     - 0
     - 0 (router and deck)
     - 55,514 placed
     - 16,975
     - :doc:`m14_release_1_2`
   * - E121
     - release 1.2.1 (``eco/1.2.1``) on M13's database, two attempts
     - metal-only stage, then the whole sign-off command with the 1.2.1
       configuration (``SIGNOFF PASS``, 30 passed, on the second attempt)
     - +14.9 (func SS, extracted); fix paths +87.8
     - 0
     - +1.0 (func FF); fix paths +49.8
     - 0
     - 0 (router and deck); first attempt 1 short
     - 125,827 cells, none added, moved or resized
     - 16,975
     - :doc:`e121_metal_fix`
   * - M15
     - ce15e05 (1.2 candidate with the macro tap trim), clean checkout
     - GDS, ECO with 2 taps trimmed, full sign-off (``SIGNOFF PASS``),
       release record, own checks all pass (skew 76.9 ps at SS): release 1.2
     - +14.8 (func SS, extracted)
     - 0
     - +1.0 (func FF)
     - 0
     - 0 (router and deck)
     - 55,514 placed
     - 16,975
     - :doc:`m14_release_1_2`
   * - R12
     - ce15e05 (release 1.2), M15's database
     - ``signoff run --release`` (``SIGNOFF PASS``, 29 passed, the record
       among them)
     - +14.8 (func SS, extracted)
     - 0
     - +1.0 (func FF)
     - 0
     - 0 (router and deck)
     - 55,514 placed
     - 16,975
     - :doc:`m14_release_1_2`
   * - E15
     - f409c8b, then b9ee594 (release 1.2.1 on M15's build)
     - metal-only stage, views, full sign-off of 1.2.1 (``SIGNOFF PASS``,
       30 passed), own checks: the views checks failed in the patched copy
       (FLW-0942), and all passed with b9ee594
     - +14.9 (func SS, extracted); fix paths +87.8
     - 0
     - +1.0 (func FF); fix paths +49.8
     - 0
     - 0 (router and deck)
     - 125,827 cells, none added, moved or resized
     - 16,975
     - :doc:`m17_release_1_2_1`
   * - M16
     - e657330, clean checkout
     - stopped in detailed routing, since E15 showed that its own checks
       would fail
     -
     -
     -
     -
     -
     -
     - 16,975
     - :doc:`m17_release_1_2_1`
   * - M17
     - b9ee594, clean checkout
     - GDS of 1.2 equal to its record, sign-off of 1.2 against its record
       (``SIGNOFF PASS``, 29), metal-only stage, sign-off of 1.2.1
       (``SIGNOFF PASS``, 30), own checks all pass: release 1.2.1
     - +14.9 (func SS, extracted); fix paths +87.8
     - 0
     - +1.0 (func FF); fix paths +49.8
     - 0
     - 0 (router and deck)
     - 125,827 cells, none added, moved or resized
     - 16,975
     - :doc:`m17_release_1_2_1`
   * - R121
     - b9ee594 (release 1.2.1), M17's database
     - ``signoff run --release`` with the 1.2.1 configuration
       (``SIGNOFF PASS``, 31 passed, the record among them)
     - +14.9 (func SS, extracted)
     - 0
     - +1.0 (func FF)
     - 0
     - 0 (router and deck)
     - 125,827 cells
     - 16,975
     - :doc:`m17_release_1_2_1`
   * - S13
     - 8590ad4 (1.3 RTL), inline check and own module
     - synthesis and floorplan, ``check-outline`` (56.25% inline, 55.68%
       with the module), CI items on the 1.3 RTL
     -
     -
     -
     -
     -
     - 51,492 and 50,806 synthesized
     - 16,975
     - :doc:`m19_release_1_3`
   * - D13
     - 8590ad4 with the first ECO changes, 1.2.1 grid
     - detailed routing, 1,814 hold buffers at global routing; ECO stopped
     - +9.2 (global route estimate)
     - 0
     - +7.0 (global route estimate)
     - 0
     -
     - 54,557 after global routing
     - 16,975
     - :doc:`m19_release_1_3`
   * - H13
     - 2b44e32 and M17's layout, grid regenerated
     - IR drop of M17's sign-off powers on the new grid: 1.10% VSS, 0.88%
       VDD (1.95% and 1.45% before); global route clean
     -
     -
     -
     - 0
     -
     -
     - 16,975
     - :doc:`m19_release_1_3`
   * - P13, P13b
     - ECO stage of bfe32b5 to b49a9f6 on M17's routed database
     - fast round with 79 hold cells: five M2 shorts stay (P13), 0 with the
       wires over the cells routed again (P13b), closing check fails at
       5.94 ps, as it must
     - +14.5 (func SS, extracted)
     -
     - +5.9 (func FF, extracted)
     -
     - 0 (router)
     -
     - 16,975
     - :doc:`m19_release_1_3`
   * - M18
     - afd0edf, clean checkout
     - ECO stage, stopped: every macro tap early on the extracted wires
     - +21.1 (func SS, extracted, before the ECO)
     - 0
     - -7.2 (func FF, extracted, before the ECO)
     - 0
     -
     -
     - 16,975
     - :doc:`m19_release_1_3`
   * - M19
     - 4f3b0a9 from a clean checkout to detailed routing, ECO onward at b49a9f6
     - sign-off command: ``SIGNOFF FAIL``, 27 passed, ``clocks`` failed on
       the clock slew of one pin (133 ps at TT); every goal met, IR 1.10%;
       views and own checks not finished
     - +16.2 (func SS, extracted)
     - 0
     - +7.0 (func FF)
     - 0
     - 0 (router and deck)
     - 54,757 placed
     - 16,975
     - :doc:`m19_release_1_3`
   * - C13
     - bf2b9c9, tree stage on M19's placement
     - tree stage: six far sinks moved to a nearer leaf, ``port_beat[143]``
       from 107 um to 5.5 um
     -
     -
     -
     -
     -
     -
     - 16,975
     - :doc:`m19_release_1_3`
   * - S14
     - df900fb (``l2_last`` gate and one-cycle type-4 load), five versions
       of the input unit's text
     - synthesis and floorplan: 56.37% with the take condition in a named
       wire, 55.97% written inline (committed), ``check-outline`` clean;
       bench 15 of 15, both new checks fail on 71b159b
     -
     -
     -
     -
     -
     - 51,156 synthesized
     - 16,975
     - :doc:`m20_release_1_3`
   * - T14
     - 77d6f0f constraints on the placed S14 netlist
     - CI placement check in shift: 7,341 unconstrained endpoints on the
       previous constraints, clean on the new ones in every mode
     -
     -
     -
     -
     -
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - M20
     - 6ab635c, clean checkout
     - ECO stage, stopped: setup -15.6 ps at SS on the extracted wires,
       +6.2 ps after ``repair_timing``, and the slow round's routing left a
       released scan enable net unrouted
     - -15.6 (func SS, extracted, before the ECO)
     -
     - +6.7 (flow SS, extracted)
     - 0
     - 0 (router)
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - M21
     - 408e77e, clean checkout, 6 threads
     - stopped in detailed routing; a probe of its ECO setup margin on M20's
       database stopped in ``repair_timing`` with RSZ-0074
     -
     -
     -
     -
     -
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - M22
     - 03426e9, then 0021ab3, clean checkout
     - two starts, each stopped in the flow once a probe (P20) showed the
       next fault of the ECO stage
     -
     -
     -
     -
     -
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - P20
     - ECO stage of 03426e9 to this commit's, by hand on M20's routed
       database
     - slow round: 13 SLVT swaps, +11.9 ps at SS, 41 nets at 0 violations;
       fast round: 57 hold cells, 493 nets, stalled at 803 markers after a
       second router call in one session, 0 in a new session; closing check
       misses the 10 ps setup floor
     - -19.4 (flow SS, extracted, closing check)
     -
     - +6.8 (flow FF, extracted)
     -
     - 0 (router)
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - M23
     - c566c69, clean checkout
     - ECO fast round, stopped after DRT-1231 (the stall of P20); the slow
       round passed with 3 cells and 41 nets at 0 violations
     -
     -
     -
     - 0
     - 0 (router, slow round)
     -
     - 16,975
     - :doc:`m20_release_1_3`
   * - P21
     - 5fe8f1a, tree stage onward on M23's placement
     - ECO stage passed: closing check +14.9 ps setup at SS and +7.0 ps hold
       at FF, 66 hold cells and 542 nets routed in one session
     - +14.9 (flow SS, extracted, closing check)
     - 0
     - +7.0 (flow FF, extracted)
     - 0
     - 0 (router)
     -
     - 16,975
     - :doc:`m24_release_1_3`
   * - M24
     - 5fe8f1a, clean checkout
     - sign-off command: ``SIGNOFF FAIL``, 27 passed, ``clocks`` failed on
       the clock slew of 25 sample-stage pins (77.1 ps at TT); views and
       every own check passed
     - +14.9 (func SS, extracted)
     - 0
     - +7.0 (func FF)
     - 0
     - 0 (router and deck)
     - 54,658 placed
     - 16,975
     - :doc:`m24_release_1_3`
   * - P22
     - e8ee334, tree stage onward on M23's placement
     - tree stage: nine far leaf buffers moved to their flip-flops, worst
       clock slew at TT 36.3 ps estimated (68.4 in M24); global route
       +10.1 ps, hold +7.0 ps
     - +10.1 (flow SS, global route)
     - 0
     - +7.0 (flow FF, global route)
     - 0
     -
     -
     - 16,975
     - :doc:`m24_release_1_3`
   * - M25
     - e8ee334, clean checkout
     - sign-off command: ``SIGNOFF FAIL``, 27 passed, ``routing`` failed on
       one corner spacing error on M4 left by the ECO stage's hold round;
       every goal met, clock slew 36.8 ps
     - +12.2 (func SS, extracted)
     - 0
     - +6.7 (func FF)
     - 0
     - 0 (router), 1 (sign-off routing rules)
     - 54,617 placed
     - 16,975
     - :doc:`m24_release_1_3`
   * - P23
     - e8ee334 with the ECO routing copy's unchanged signal nets ROUTED
       instead of FIXED, ECO stage on P22's routed database
     - stopped in the slow round: two sessions ended on pins without access
       point, the third stood at 6,053 markers after nine iterations
       (6,705 at the start); change not kept
     -
     -
     -
     -
     - 6,053 (router, stopped)
     -
     - 16,975
     - :doc:`m24_release_1_3`
   * - P24
     - 0ceb914, the ECO stage's fast round of M25 with the router's full
       checker in the routing copy
     - stopped in its second session: the check in the copy gave 1,376
       markers, 2 between a changed net and another, and not M25's
       corner spacing error
     -
     -
     -
     -
     - 0 (router)
     -
     - 16,975
     - :doc:`m26_release_1_3`
   * - P25
     - dca687b, the full check on M25's fast-round result and a second
       routing session with the three held nets that it named
     - the check failed on M25's result with net7030's error among three
       markers; after the second session it found none between a changed
       net and another
     -
     -
     -
     -
     - 0 (router), 0 (full check at changed nets)
     -
     - 16,975
     - :doc:`m26_release_1_3`
   * - M26
     - dca687b, clean checkout (release 1.3)
     - sign-off command: ``SIGNOFF PASS``, 28 passed; views, release record
       and every own check passed
     - +12.2 (func SS, extracted)
     - 0
     - +6.7 (func FF)
     - 0
     - 0
     - 54,617 placed
     - 16,975
     - :doc:`m26_release_1_3`
