M10: release run
================

M10 is one ``make signoff NUM_CORES=8`` on a clean checkout of commit
c2b9e73, with an empty ``build/`` and the lock beside the checkout. It ran
from synthesis to the own checks in 2 h 21 min (10:49 to 13:10). No stage
was reused from an earlier run. It gave ``SIGNOFF PASS``, and every own
check and fault demonstration passed::

    SIGNOFF PASS moraine_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.017762 ns (at least 0), u_raster/u_setup/setup_qx0[2]$_DFF_P_/QN to u_raster/u_setup/setup_edge_start[53]$_DFF_P_/D
    slack hold/func/FF 0.002271 ns (at least 0), u_raster/u_walk/row_edge[51]$_DFFE_PP_/QN to u_input/triangle_qy0[2]$_DFF_P_/SI
    eco: fast round repaired: 3 cells, 6 nets, 0 violations
    skew         67.5 ps over all sinks, macros included (limit 80)
    Worst difference at ss: -0.4 ps (l2_addr[17] hold), 1393 port paths compared

The databases of every stage from synthesis to routing have the same
checksums as those of runs M8 (to placement) and M9 (clock tree and routing),
so M10 repeats M9 exactly at 8 threads, and every figure below equals M9's.
Only the lock check differs. M9 compared no lock, and M10 compared it and
passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to detailed placement
     - 12 min
   * - Clock tree, global route
     - 13 min
   * - Detailed route
     - 44 min
   * - ECO stage (4 threads, two corners)
     - 40 min
   * - Fill, final report, views
     - 10 min
   * - Sign-off command
     - 8 min
   * - Own checks
     - 14 min

.. list-table::
   :header-rows: 1

   * - Item
     - M10
   * - Setup, func SS
     - +17.8 ps, TNS 0
   * - Hold, FF / TT / SS
     - +2.3 / +9.3 / +19.7 ps
   * - Skew, SS / TT / FF
     - 67.5 / 53.2 / 46.7 ps
   * - Insertion, latest sink, SS / TT / FF
     - 287.8 / 219.2 / 183.3 ps
   * - Port skew
     - 22.7 ps
   * - Models against the block
     - 0.4 / 0.3 / 0.2 ps worst of 1,393 port paths
   * - Cells, SLVT
     - 67,310 placed, 58,954 logic, 22.3% SLVT
   * - IR drop, power (estimates)
     - 1.90%, 83.4 mW
   * - DRC, LVS
     - 0 markers judged (44 of 216 windows), LVS clean
   * - Mutants, coverage
     - 30 of 30 caught, 19 of 20 control mutants caught, lines 100%,
       branches 99.1%

Mutant 96 (the blend hazard's ``multiply_valid`` term) survived again, and
mutant 105 was set aside by the command. The two uncovered branches are the
else arms at lines 347 and 349 of the blend unit. CI ran on c2b9e73 in
16.6 min beside M10 and passed.

The release bars
----------------

After M10, ``signoff run signoff/moraine_rast.toml --release`` ran on the
same database with an output folder of its own, in 6 min::

    SIGNOFF PASS moraine_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    coverage lines | 99.502 % (at least 90), 800 of 804 covered; not rtl/rast_blend.sv:346, rtl/rast_blend.sv:347, rtl/rast_blend.sv:348, rtl/rast_blend.sv:349
    record bench_depth_tile_cycles | 128, recorded as 128 (within 2.56)

At a release the benches at 4 and 8 lanes do not count toward coverage, so
the four lines of the blend unit that only those lane counts reach are
uncovered (lines 99.5%, branches 97.4%). The release run also compared the
figures that M10 recorded in ``runs/signoff.csv`` and found all 16 within
their bounds.
