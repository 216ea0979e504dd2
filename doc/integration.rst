Moraine-RAST integration notes
==============================

Moraine-RAST is one shader core's rasterizer and tile sample buffer, hardened
as a macro that the GPU places eight times in a column beside the core stack.
The instances abut north to south, so the event chain runs from the
northernmost core to the south end of the column without a routed wire, and
the supply straps of each instance join those of its neighbours. This page
gives what the GPU's top level needs to place, feed, clock, constrain and
test the column. The ports and their behaviour are in the Moraine-RAST
interface description, and the plan behind the numbers is in the
Moraine-RAST specification. The figures here come from run M10, one
``make signoff`` on a clean checkout of release 1.0.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 115.938 um wide, 173.88 um high (20,159.3 um2), height/width 1.4998
   * - Core
     - 1.08 um inside the die on every side
   * - Signal layers
     - M1 to M7, pins on M4 to M6
   * - Supply
     - M8 and M9 mesh, M9 straps are the supply pins
   * - Placement grid
     - the die is a whole number of 0.054 um sites wide and 0.27 um rows
       high plus the two 1.08 um margins

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Where
   * - West
     - ``tiler_valid``, ``tiler_ready``, ``tiler_data``
     - M4
     - upper 45% of the edge
   * - West
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M4
     - middle 10%
   * - West
     - ``l2_valid``, ``l2_ready``, ``l2_addr``, ``l2_last``
     - M4
     - lower 45%
   * - West
     - ``l2_data`` of pixel ``k``
     - M6
     - beside depth macro ``k``
   * - East
     - ``quad_valid``, ``quad_ready``, ``quad_data``
     - M4
     - upper 45%
   * - East
     - ``color_valid``, ``color_ready``, ``color_data[159:128]``
     - M4
     - lower 45%
   * - East
     - ``color_data`` of pixel ``k``
     - M6
     - beside color macro ``k``
   * - North
     - ``chain_in[31:0]``
     - M5
     - over the west column, see below
   * - South
     - ``chain_out[31:0]``
     - M5
     - at the same x as ``chain_in``

The pin-order file (``moraine_rast.pins`` among the hand-off views) lists the
groups in this order. Inside a group the ports are spread evenly over the
span, in the order written.

The column
----------

Instance ``n + 1`` is placed directly south of instance ``n``, unmirrored,
with its north die edge on the south die edge of instance ``n``. Bit ``i`` of
``chain_out`` of the upper instance then lands on bit ``i`` of ``chain_in``
of the lower one. Both pins are 0.024 um wide on M5 and their shapes reach
the die edge, so the seam needs no routing and no via. The pin centres, from
the die's west edge, are the same on both edges, as ``check-chain-pins``
measured them on the final database of run M10:

.. list-table:: Chain pin centres from the die's west edge (um), north and south alike
   :header-rows: 1

   * - Bit
     - x
     - Bit
     - x
     - Bit
     - x
     - Bit
     - x
   * - 0
     - 43.548
     - 8
     - 32.748
     - 16
     - 21.948
     - 24
     - 11.196
   * - 1
     - 42.156
     - 9
     - 31.404
     - 17
     - 20.604
     - 25
     - 9.852
   * - 2
     - 40.812
     - 10
     - 30.060
     - 18
     - 19.260
     - 26
     - 8.508
   * - 3
     - 39.468
     - 11
     - 28.716
     - 19
     - 17.916
     - 27
     - 7.164
   * - 4
     - 38.124
     - 12
     - 27.372
     - 20
     - 16.572
     - 28
     - 5.820
   * - 5
     - 36.780
     - 13
     - 26.028
     - 21
     - 15.228
     - 29
     - 4.428
   * - 6
     - 35.436
     - 14
     - 24.684
     - 22
     - 13.884
     - 30
     - 3.084
   * - 7
     - 34.092
     - 15
     - 23.292
     - 23
     - 12.540
     - 31
     - 1.740

``chain_in[27:0]`` comes out as ``chain_out[31:4]``, registered once, and
the four event bits of the instance go out on ``chain_out[3:0]``. The
northernmost instance's ``chain_in`` should be tied low by the top level,
and the south end of the column sees four bits from each of the eight cores.
The 28 pass-through registers have no reset, so an instance held in reset
still passes the events of the cores north of it. The chain's budget is
330 ps at each end, which two abutted instances meet with room to spare,
because the path from one instance's ``chain_out`` register to the next one's
``chain_in`` register is a pin-to-pin wire.

The project's own column check builds a column of eight abutted instances
from the block's abstract and finds all 32 chain bits joined on M5 at each of the seven
seams, the M9 straps lined up (6 VDD and 6 VSS at each seam) and no other
contact. A simulation of eight
instances in a chain, one held in reset while the others pulse events, also
passes (``column-sim``).

Supply
------

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, in pairs at a pitch of
21.6 um, running the full height of the die. They reach the north and south
edges, so the straps of abutted instances join. The top level should feed
every strap from its own grid, at the bumps or at M9 straps of its own
crossing the column, because the block's IR figure assumes a source at every
M9 pin.

The static drop was judged at TT with the workload's activity. Each SRAM
macro counts 8.3 mW, the 5.9 mW that its typical view gives at that activity
plus the 2.5 mW that the specification assumes, so the figure is an estimate.
The
block's own drop, fed at its M9 pins, is 1.90% of the supply, under its 2%
limit. The GPU's grid adds its own drop from the bumps to these pins, and the
two add, so the top level must budget its share on top of the block's.

Clock
-----

``clk`` enters at mid-height on the west edge. The tree inside the block is
BUFx12 in SLVT, and the SRAM macros hang on taps about 40 ps ahead of the
flip-flops, inside the skew target. The insertion delay below was measured
by ``clock-report`` on the final database of run M10, over all 8,885 clock
sinks with the macros included, with parasitics extracted by OpenRCX from the
routed wires and each corner's cell libraries.
The SS and FF figures of the macro clock pins rest on the macro's typical
view and are estimates.

.. list-table:: Clock insertion delay from the ``clk`` pin, every sink
   :header-rows: 1

   * - Corner
     - Mean over all sinks
     - Latest sink
     - Skew over all sinks
   * - SS
     - 264.9 ps
     - 287.8 ps
     - 67.5 ps
   * - TT
     - 201.5 ps
     - 219.2 ps
     - 53.2 ps
   * - FF
     - 167.0 ps
     - 183.3 ps
     - 46.7 ps

The port budgets count from the mean arrival at the flip-flops. The
neighbours in the column, and any register at the top level that talks to
the block, should be balanced to that mean at each corner.

Port budgets and loads
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block (``func``)
     - Load per output
   * - West: tiler input, L2 write port
     - 470 ps of input and output delay
     - 10 fF
   * - West: ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 470 ps
     - 10 fF
   * - East: quad and color links
     - 330 ps
     - 4 fF
   * - North and south: event chain
     - 330 ps
     - 4 fF

Inputs are timed with a BUFx4 driving them. Every data port is registered at
the boundary behind a port buffer. In ``shift`` and ``capture`` every port is
held to half of the 5 ns scan period. ``rst_n`` is asynchronous and only
bounded to one clock period from the pin to the first synchronizer stage.

Reset
-----

``rst_n`` must stay low for at least 8 rising edges of ``clk``, and ``clk``
must run throughout. The block is in reset from the second rising edge after
``rst_n`` falls until the second rising edge after it rises.

.. list-table::
   :header-rows: 1

   * - Port
     - During reset
     - First edge after reset
   * - ``tiler_ready``
     - low
     - high, a TILE_BEGIN can transfer
   * - ``color_ready``
     - low
     - high, a return is accepted (with nothing outstanding it raises the
       error event)
   * - ``quad_valid``, ``l2_valid``
     - low
     - low, since no tile is open
   * - ``chain_out[3:0]``
     - low
     - events of this instance
   * - ``chain_out[31:4]``
     - keep passing ``chain_in[27:0]``
     - unchanged

Work in flight when the reset takes effect is lost. The tiler must start
again with TILE_BEGIN, and the shader core must drop every quad of the block
that it holds. The bench holds every reset case at exactly 8 edges and checks
a tiler and a color transfer on the first edge out of reset.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, 554 or 555
flip-flops each, stitched by location. Each scan port has its own buffer.
The scan cell has only an inverted output, so a chain of odd length returns
its input inverted. ``shift`` is ``test_mode`` = 1 and ``scan_en`` = 1 at
5 ns, ``capture`` is ``test_mode`` = 1 and ``scan_en`` = 0. ``scan_en`` also
opens every clock gate. In functional operation both are 0.

Timing models
-------------

The hand-off views (``make views``) hold two Liberty views at each corner,
written from the extracted block in a session of its own:

.. list-table::
   :header-rows: 1

   * - File
     - Read with
     - Use
   * - ``moraine_rast_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``read_liberty -max``
     - late clock-to-output delays and the setup and hold arcs of the inputs
   * - ``moraine_rast_ss_min.lib``, ``_tt_min.lib``, ``_ff_min.lib``
     - ``read_liberty -min``
     - early clock-to-output delays, for output hold

Read both views of a corner. With the late view alone, output hold at the
top level is optimistic. The clock-to-output tables already contain the
block's clock insertion delay, so the top level must not add it again. The
``rst_n`` arc is written as the block's SDC bounds it (data delay plus setup,
no clock latency), so a top level that times ``rst_n`` against a clock edge
sees it pessimistic by the insertion delay. The views were written from an
SDC without ``set_driving_cell``, because a driving cell's delay would be
built into every input arc. The project's own comparison (``compare-models``)
holds every port path of each view within 10 ps of the extracted block.

The other views are the GDS, the LEF abstract, the netlist, the SPEF, the
SDC of each mode (``func``, ``shift``, ``capture``) and the pin-order file.

The SRAM macros have a typical view only, so the block's timing at SS and
FF, and the models built from it, carry a 10% derate on the macros and are
estimates where a path starts or ends at a macro. That applies to the read
data paths inside the block, not to its ports.
