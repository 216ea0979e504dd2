Placement at 2 blend lanes
==========================

Run P2 is the landing check itself: ``make ci`` from a clean checkout of
commit 4a64dd6 with an empty home folder, which took 18 minutes 25 seconds.
It synthesized the 2-lane RTL, sized the core from the synthesized area
(8,131 um2 of cells, 646 um2 of growth for the scan swap, 2,247 um2 of
macros at 56%) to 114.48 um by 171.72 um (die 116.64 um by 173.88 um), and
placed it.

The west column came out at 43.6 um instead of the planned 28 um, because the
raster alone holds 28,570 cells. The walls sit flush with the north edge and
leave about 37 um of full rows below them, which the raster and the center
fill. The regions read 55.6% (west), 50.2% (center) and 43.5% (east).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - SLVT
   * - P1 (4 lanes)
     - +16.1
     - 0
     - -11.1
     - 69,269
     - 23.1%
   * - P2 (2 lanes)
     - +2.7
     - 0
     - -11.6
     - 62,176
     - 21.5%

The worst paths run from the triangle registers of the input unit into the
raster's sample constants, 19 cells deep::

     2.7    19  u_input/triangle_b[19] -> u_raster/u_setup/setup_edge_sample[152]
     4.3    19  u_input/triangle_b[19] -> u_raster/u_setup/setup_edge_sample[153]

Hold is not repaired before the clock tree, and the tree, global routing and
routed timing were not run. The center sits at 50% rather than the planned
60%, since no region is fenced. The picture is ``place_p2.png``.
