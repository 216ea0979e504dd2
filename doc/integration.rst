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
Moraine-RAST specification. The figures here are release 1.3's, from
run M26, one ``make signoff`` on a clean checkout.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 106.38 um wide, 159.57 um high (16,975.1 um2), height/width 1.5000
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
measured them on the final databases of runs M11, M17 and M26. They moved west
with the west column in release 1.1, and the spacing is now 0.864 um:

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
     - 28.236
     - 8
     - 21.324
     - 16
     - 14.412
     - 24
     - 7.548
   * - 1
     - 27.372
     - 9
     - 20.460
     - 17
     - 13.548
     - 25
     - 6.684
   * - 2
     - 26.508
     - 10
     - 19.596
     - 18
     - 12.732
     - 26
     - 5.820
   * - 3
     - 25.644
     - 11
     - 18.732
     - 19
     - 11.868
     - 27
     - 4.956
   * - 4
     - 24.780
     - 12
     - 17.868
     - 20
     - 11.004
     - 28
     - 4.092
   * - 5
     - 23.916
     - 13
     - 17.004
     - 21
     - 10.140
     - 29
     - 3.228
   * - 6
     - 23.052
     - 14
     - 16.140
     - 22
     - 9.276
     - 30
     - 2.364
   * - 7
     - 22.188
     - 15
     - 15.276
     - 23
     - 8.412
     - 31
     - 1.500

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
seams, the M9 straps lined up (5 VDD and 5 VSS at each seam) and no other
contact. A simulation of eight
instances in a chain, one held in reset while the others pulse events, also
passes (``column-sim``).

Supply
------

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, in five pairs at a pitch of
21.096 um, VSS then VDD 3.2 um apart, running the full height of the die.
The first VSS strap is centred 11.132 um from the die's west edge, and one
pair sits over each macro wall. They reach the north and south
edges, so the straps of abutted instances join. The top level should feed
every strap from its own grid, at the bumps or at M9 straps of its own
crossing the column, because the block's IR figure assumes a source at every
M9 pin.

The static drop was judged at TT with the workload's activity. Each SRAM
macro counts 8.3 mW, the 5.9 mW that its typical view gives at that activity
plus the 2.5 mW that the specification assumes, so the figure is an estimate.
The
block's own drop, fed at its M9 pins, is 1.10% of the supply on VSS and
0.88% on VDD, under its 2% limit. The GPU's grid adds its own drop from the bumps to these pins, and the
two add, so the top level must budget its share on top of the block's.

Clock
-----

``clk`` enters at mid-height on the west edge. The tree inside the block is
BUFx12 in SLVT, and the SRAM macros hang on taps aimed 72 ps ahead of the
latest flip-flop, inside the skew target. The insertion delay below was
measured by ``clock-report`` on the final database of run M26, over all
6,756 clock sinks with the macros included, with parasitics extracted by OpenRCX from the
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
     - 262.2 ps
     - 293.3 ps
     - 70.9 ps
   * - TT
     - 199.9 ps
     - 225.4 ps
     - 57.7 ps
   * - FF
     - 166.2 ps
     - 188.5 ps
     - 51.3 ps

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
   * - ``quad_valid``, ``l2_valid``, ``l2_last``
     - low
     - low, since no tile is open
   * - ``chain_out[3:0]``
     - low after the first cycle, which still shows the events from before
       the reset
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

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, 421 or 422
flip-flops each, stitched by location and, inside each band, by clock gate. Each scan port has its own buffer.
The scan cell has only an inverted output, so a chain of odd length returns
its input inverted. ``shift`` is ``test_mode`` = 1 and ``scan_en`` = 1 at
5 ns, ``capture`` is ``test_mode`` = 1 and ``scan_en`` = 0. ``scan_en`` also
opens every clock gate. In functional operation both are 0. The ``shift``
SDC holds the scan flip-flops' SE pins at 1 rather than the ``scan_en``
port, because a timer passes no clock edge through a clock gate whose test
enable is held at 1, and the registers behind the gates would go untimed.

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
FF, and the models built from it, carry a 10% derate on the macros' delays
and on their setup and hold checks (55 ps each instead of 50), and are
estimates where a path starts or ends at a macro. That applies to the paths
inside the block, not to its ports.

Hold at FF inside the block closes with at least 6 ps in every mode
(6.7 ps in run M26), which covers the 4 to 6 ps by which a top level that
times the block flat under its own clock arrivals reads hold worse than the
block timed alone. The top level therefore need not time the block's
internal hold flat.

Changes in release 1.3
----------------------

A 1.3 instance drops into the column in place of 1.2.1. The ports, the
pin-order file, the pin positions, the chain pin offsets, the outline, the
M9 straps, the port budgets and the reset rules are unchanged, and so is the
function apart from the two mends below. The base layers are new, because
the block was synthesized from 1.3's RTL and laid out again. What changes
for the top level:

- Every hand-off view is new and must be read again: GDS, LEF, netlist,
  SPEF, the Liberty views and the SDC of each mode.
- ``l2_last`` now reads 0 in every cycle in which ``l2_valid`` is low. In
  1.2.1 it stayed 1 for one cycle after the block entered reset while the
  beat of quad 63 was waiting.
- A TRIANGLE of type 4 whose box is one quad now takes three cycles, as one
  of type 3 does. In 1.2.1 it took four.
- The reserved tiler pins (``tiler_data[255:239]``) are read by the RTL and
  each has an ordinary port buffer.
- Hold at FF inside the block closes with at least 6 ps, so the request to
  time the block's internal hold flat is withdrawn (Timing models).
- The block's static IR drop is 1.10% on VSS and 0.88% on VDD, against
  1.95% and 1.45% in 1.2.1 (estimates), which leaves the top level more of
  the 2%.
- The clock tree is new. Skew at SS is 70.9 ps (76.9 ps in 1.2.1) and
  the latest sink at SS arrives at 293.3 ps (284.3 ps).
- The ``shift`` SDC clocks every register behind the clock gates (Scan).

Changes in releases 1.2 and 1.2.1
---------------------------------

The ports, the pin-order file, the pin positions, the chain pin offsets, the
outline (106.38 um by 159.57 um), the M9 straps, the port budgets and the
reset rules are those of release 1.1. What changes for the top level:

- Release 1.2 carries 730 spare cells and a held buffer on each of the 17
  reserved tiler pins (``tiler_data[255:239]``), so those pins now present
  one BUFx2 input each instead of nothing. The 70 spare flip-flops are on
  the scan chains, which are now 421 or 422 flip-flops long.
- From release 1.2.1 a tiler beat accepted with a reserved bit set raises
  the error event (event bit 1 of the core) as the other tiler errors do,
  and is otherwise taken as before. The tiler must keep
  those bits at 0 (Moraine-RAST interface description, Protocol errors).
  1.2.1 changes only metal and via layers against 1.2, so a 1.2 instance and
  a 1.2.1 instance have the same base layers, pins and outline.
- The hand-off views (``make views``) are written from the 1.2.1 database.
  Its timing models must be read again, since the tiler inputs' arcs changed
  with the fix, although the clock tree is 1.2's.
- The clock tree gained the 70 spare flip-flops as sinks. Two macro taps
  were trimmed by Vt, so skew at SS is 76.9 ps (77.2 ps in 1.1). The
  latest sink comes about 4 ps earlier and the mean arrival 4 to 6 ps
  earlier at every corner. Static IR drop rose from 1.78% to 1.95% (estimate).
  Hold at FF inside the block closes with 1.0 ps of margin.

Changes since release 1.0
-------------------------

The ports, their behaviour, the pin-order file, the pin sides and layers,
the port budgets and the reset rules are unchanged. What changed for the
top level:

- The die is 106.38 um by 159.57 um instead of 115.938 um by 173.88 um, so
  the column pitch is 159.57 um and the column is 1,276.56 um high.
- Each pin group keeps its place on its edge, as a share of the edge or
  beside its macro, so the pins moved with the edges. The chain pins moved
  west, to the table above.
- The M9 straps are five pairs at 21.096 um instead of six at 21.6 um, placed
  from the macro walls.
- The clock tree changed with the design. Insertion at SS is 288.5 ps at the
  latest sink (287.8 ps in 1.0) and skew 77.2 ps (67.5 ps). The timing
  models must be read again.
- The raster starts a triangle of one quad every three cycles, as before.
