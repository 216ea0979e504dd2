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
     - :doc:`p2_placement`
