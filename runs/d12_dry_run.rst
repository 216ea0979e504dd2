D12: the 1.2 candidate with spares, and the 1.2.1 fix as a dry run
===================================================================

Run D12 took the release 1.2 flow (1.1's RTL, outline and settings with the
spare groups and the reserved pins' buffers) from synthesis to global
routing at 8 threads. It was judged there, and the 1.2.1 fix was then mapped
onto its spares in a session that writes nothing back (``make fix-dry-run``)
and timed with wires estimated from the placement.

The first trial stopped in the clock tree stage's repair with RSZ-3009
(``insert_buffer failed on drvr_pin .../tested_coverage[4]$_DFF_P_/QN``,
"no loads specified"). The spare flip-flops had been held from the tree on,
and hold repair cannot put a buffer in front of a held cell's scan input, so
the spare flip-flops are now left free, and ``check-spares`` confirms on the
finished block that they are still as placed. The second trial passed.

A sign-off probe on its clock tree database (``--only
equiv,structure,gatesim,crossings``) then stopped in Yosys: each tie cell
and its net had the same name (``spare_center_0_0_tie_high``), which Verilog
does not allow. The tie nets are now ``..._tied_low`` and ``..._tied_high``.

.. list-table::
   :header-rows: 1

   * - At global routing
     - 1.1 (run M12)
     - D12
   * - Placed fill, frozen netlist (check_floorplan)
     - west 54.0%, centre 51.4%, east 45.8%
     - west 54.9%, centre 51.9%, east 48.3%
   * - Scan flip-flops, chain lengths
     - 6,671, 416 to 417
     - 6,741, 421 to 422
   * - Shifts between clock groups in the chains
     - 289
     - 325
   * - Setup / hold WNS (flow, both corners)
     - +4.8 / +7.0 ps
     - +3.2 / +7.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Spare groups, farthest flip-flop
     - none
     - 70 groups, 13.5 um

The fix needs 20 spares: 18 of the 28 in the reserved pins' group (12 NOR2,
6 NAND2 and a buffer for the long wire south) and the NOR2 and inverter of
the grid group nearest the error register (``spare_west_2_4``). Without the
buffer a NOR2x1 drove the 60 um wire to the register with a 183 ps slew, and
setup from the reserved pins was +74.3 ps on the clock tree database.

.. code-block:: text

   reserved_timing slow max reserved: slack 94.8 ps from tiler_data[247]
   reserved_timing slow max all: slack 74.7 ps from tiler_data[2]
   reserved_timing fast min reserved: slack 48.6 ps from tiler_data[255]
   reserved_timing fast min all: slack 48.6 ps from tiler_data[255]

   470.0  772.3 ^ input external delay
    32.7  807.6 ^ tiler_reserved_buffer_247/Y (BUFx2_ASAP7_75t_L)
    25.2  832.7 v spare_reserved_nor2_4/Y (NOR2x1_ASAP7_75t_L)
    25.6  858.3 ^ spare_reserved_nand2_2/Y (NAND2x1_ASAP7_75t_L)
    21.2  879.5 v spare_reserved_nor2_9/Y (NOR2x1_ASAP7_75t_L)
    19.2  898.7 ^ spare_reserved_nand2_4/Y (NAND2x1_ASAP7_75t_L)
    17.7  916.4 v spare_reserved_nor2_10/Y (NOR2x1_ASAP7_75t_L)
    14.7  931.1 ^ spare_reserved_nor2_11/Y (NOR2x1_ASAP7_75t_L)
    54.3  985.3 ^ spare_reserved_buf_0/Y (BUFx2_ASAP7_75t_L)
    45.7 1031.0 v spare_west_2_4_nor2/Y (NOR2x1_ASAP7_75t_L)
    20.3 1051.3 ^ spare_west_2_4_inv/Y (INVx1_ASAP7_75t_L)
          94.8   slack (MET)

Setup at SS from the reserved pins has 94.8 ps against the 470 ps west
budget, and the worst path into the error register, now through the two
added gates, has 74.7 ps (112.5 ps before the fix). Hold at FF has 48.6 ps.
So the spares placed for the fix suffice, and release 1.2 was frozen with
them. The figures rest on estimated wires. The extracted ones come from the
1.2.1 stage itself.
