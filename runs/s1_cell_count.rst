Cell count and the lane count
=============================

The first synthesis of the full RTL (run S1, ORFS synthesis with the slang
front end, hierarchical, SS libraries, 4 blend lanes) gave 71,345 cells,
eight macros included, and 11,098 um2 of area (2,247 um2 of it macros). The
estimate in the specification was 47,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - S1 (placed count of P0, buffers included)
   * - Input, state, tile control
     - 3,000
     - 4,120
   * - Raster with depth interpolation
     - 12,000
     - 27,439
   * - Depth and stencil with flags
     - 12,000
     - 12,485
   * - Blend (4 lanes) with color flags
     - 15,000
     - 18,617
   * - Resolve and L2 port
     - 3,500
     - 4,093
   * - Links, chain, reset, top
     - 1,500
     - 4,026

The raster is the cause of most of the excess. Its setup keeps 48 edge
constants and 16 depth constants for the sample offsets, built by shift and
add over three passes, and the walk evaluates all 16 sample depths at 42 bits
for every quad, where the plan counted on the edge terms alone. We did not
cut function to reach the estimate.

``BLEND_LANES`` was then set to the legal value nearest 50,000 cells. At 2
lanes synthesis gave 63,154 cells (run S2, 10,298 um2), against about 79,000
at 8 lanes from the blend unit's own synthesis (21,506 cells for 8 lanes
against 13,603 for 4). Two lanes is the nearest, so it is the setting. A quad
then takes 8 cycles to blend, which does not touch the depth throughput
(``depth_tile_cycles`` stays 128 in the bench).
