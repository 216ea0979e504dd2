Placement after the bench fixes
===============================

Runs P3 and P4 placed the RTL that passes the whole bench. P3 used commit
7f37237 (error events at the port, 64-quad credit, the raster setup passes
two and three reading local copies). P4 used commit 24ed05c, which adds the
qualified ``l2_last`` and, in the flow's own SDC mode, takes the 470 ps outside
delay off ``scan_en`` and ``test_mode``. Both kept the outline of P2: core
114.48 x 171.72 um, die 116.64 x 173.88 um, 56% filled by the scan-inserted
cells and the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - SLVT
   * - P2 (commit 4a64dd6)
     - +2.7
     - 0
     - -11.6
     - 62,176
     - 21.5%
   * - P3 (commit 7f37237)
     - +0.5
     - 0
     - -11.4
     - 61,872
     - 21.9%
   * - P4 (commit 24ed05c)
     - -6.9
     - -7.4
     - -11.2
     - 61,795
     - 22.1%

In P3 the 40 worst endpoints were all ``scan_en`` into the SE pins of the
quad FIFO and the setup registers, 4 cells deep. The flow leaves the scan
enable free so that shift paths get hold repair, and it had been held to the
west edge's 470 ps at the functional period, although its real budget is half
of the 5 ns scan period. With that delay removed in P4 the list shows the
logic again. The raster setup's accumulation leads::

     -6.9    19  u_raster/u_setup/setup_edge_sample[136] -> u_raster/u_setup/setup_edge_sample[152]
      0.2    20  u_input/triangle_qx0[0] -> u_raster/u_setup/setup_edge_start[81]

P4's -6.9 ps is inside the 47 ps (5%) allowed at placement and closes by
global routing (run G6). The picture is ``place_p4.png``.
