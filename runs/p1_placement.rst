First placements at 943 ps
==========================

Run P0 placed the first full RTL (4 lanes) on the planned floorplan, with scan
flip-flops, clock gates, 5% OCV and uncertainty. After detailed placement and
repair, setup at SS read -30.8 ps of WNS and -107 ps of TNS. Every failing
path ran through the raster's triangle setup::

     -30.8    26  u_raster/u_setup/second_pass -> u_raster/u_setup/setup_depth_start[40]
     -19.5    27  u_raster/u_setup/second_pass -> u_raster/u_setup/setup_edge_start[27]

The setup accumulates the start values of the edges and depth over three
passes, and the pass select fanned out to every adder before a 42-bit carry
chain. The setup was split so that a pass is one carry-save level and one
carry-propagate add, the select registered ahead of the adders.

Run P1, with that change, closed setup at SS with +16.1 ps of WNS and no
failing endpoint. The worst paths are now the scan enable into the input
registers (4 cells), which the shift mode times at 5 ns. Hold at FF read
-11.1 ps before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - P0
     - -30.8
     - -107
     - 70,780
     - 26.5%
   * - P1
     - +16.1
     - 0
     - 69,269
     - 23.1%

Global routing, the clock tree and routed timing were not run for either. The
placement picture of P1 is ``place_p1.png``.
