First routed design and full sign-off run
=========================================

Run F6 took P4's placement (commit 24ed05c) through the clock tree of run C6,
global routing (G6), detailed routing (R6), fill, GDS, and then the whole
``signoff run signoff/moraine_rast.toml`` in ``func``, ``shift`` and
``capture`` at SS, TT and FF. The flow's scripts were those of commit
a48038e. The outline freeze of that commit fixes the same 636 rows that P4's
sizing had found, so the floorplan is unchanged. Routing took 48.6 minutes
at 8 threads and ended with no violations::

    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Global routing had no overflow on any layer (M2 34%, M3 48%, total 22%).

Sign-off verdict
----------------

``SIGNOFF FAIL``: 26 checks passed, and slack, electrical and record failed.
Setup is met in every mode and corner, and hold misses at TT and FF::

    FAIL  slack        48 of 54 items passed
            fail hold/func/FF: -0.006685 ns (at least 0), chain_in[27] to u_chain/passed[27]$_DFF_P_/D; 25 of 18940 endpoints miss
    FAIL  electrical   15 of 19 items passed
            fail slew/func/SS: 8 pins over; worst u_input/_2469_/B 0.3585 ns (at most 0.32)
            fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...
    ERROR record       runs/signoff.csv has no row for moraine_rast

.. list-table::
   :header-rows: 1

   * - Figure
     - F6
     - Limit or target
   * - Setup WNS, func SS
     - +15.7 ps
     - 0
   * - Hold WNS, func FF
     - -6.7 ps (25 endpoints)
     - 0
   * - Clock latency at SS, skew
     - 264 ps, 44.6 ps
     - 350 ps, 80 ps
   * - Port skew
     - 14.1 ps
     - 47 ps (5% of the period)
   * - IR drop
     - 1.89% (13.2 mV)
     - 2%
   * - Power (workload)
     - 83.4 mW, 66.8 mW of it in the macros
     - estimate
   * - DRC, router violations
     - 0, 0 (25,215 stock markers not judged)
     - 0
   * - Placed cells, utilization
     - 66,131, 58.6%
     -
   * - Die
     - 116.64 x 173.88 um (20,281 um2)
     -

The hold misses are input-port paths into registers whose clock arrives later
than the mean that the port budget counts from, such as the chain's
pass-through flops in the west column. The slew misses sit on one skid-buffer
flip-flop of the tiler port. The scan outputs had no port buffer because the
chains are stitched after the flow buffers the ports. All three are left to
the ECO stage (run E7). The record check needs ``runs/signoff.csv``, which
only a run with ``--record`` writes.

Notes from the tool: timing through the macros rests on their typical-only
view, so those paths are estimates. Equivalence and the RTL comparison ran
with ``scan_en = 0`` and ``test_mode = 0`` only, and did not compare the scan
outputs. The DRC deck ran on 44 of the die's 216 windows.
