Own checks on the routed design
===============================

The project's own checks ran on run F6's final database, netlist and views
(``make <check> LAYOUT_DB=... SCAN_NETLIST=... VIEWS_DB=...`` on a copy of
F6's results), each followed by its fault target. Every fault target failed
its check as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on F6
   * - ``elab-lanes``
     - pass: 2, 4 and 8 elaborate, 3, 5, 6 and 7 stop
   * - ``xcheck``
     - pass: 872 cycles after reset, 36 quads, 64 L2 beats, 0 unknown control values
   * - ``column-sim``
     - pass: events of every core reach the south end, also through a core held in reset
   * - ``scan-sim``
     - pass: 16 chains of 554 or 555 flops, about 2,286 bits each, no mismatch
   * - ``check-vt``
     - pass: SLVT 15,054 of 66,131 cells (22.76%), LVT 21.77%, RVT 55.46%
   * - ``check-outline``
     - pass: core height/width 1.500000, fill 58.05% (limit 70%)
   * - ``check-chain-pins``
     - pass: 32 pins on M5, 0.024 um wide, equal x from 1.740 to 43.548 um
   * - ``check-column``
     - pass: seven seams, 32 of 32 chain bits joined on M5, VDD and VSS M9 straps lined up
   * - ``clock-report``
     - pass, see the table below
   * - ``compare-models``
     - **fail**: 236 port paths at SS, 63 at TT and 18 at FF differ by more than 10 ps

Clock insertion and skew over all 8,885 sinks (8,869 flip-flops and the 16
macro clock pins), extracted, from the clk port through the SDC's driving
cell:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flip-flops (ps)
     - Macros (ps)
     - Skew (ps)
     - Macros against the flops' mean
   * - SS
     - 245.3 to 290.3
     - 226.0 to 241.8
     - 64.3
     - -34.5 ps
   * - TT
     - 185.7 to 220.9
     - 169.9 to 184.1
     - 51.0
     - -27.0 ps
   * - FF
     - 153.3 to 183.0
     - 139.4 to 152.5
     - 43.6
     - not recorded

The model comparison fails in three groups. ``rst_n`` setup differs by 164 to
246 ps, because sign-off bounds that path with ``set_max_delay
-ignore_clock_latency`` and the model's arc has the clock latency folded in.
Output hold differs by 11 to 12 ps on ``chain_out`` and on some ``l2_data``,
``color_ready``, ``tiler_ready`` and ``quad_valid`` bits, since the model
keeps only the latest clock-to-output delay of each arc. A few long-wire
outputs (``l2_addr``, ``scan_out``) differ in setup. The check is listed in
``signoff/pending``.
