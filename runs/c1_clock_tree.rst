Clock tree recipe
=================

Runs C1 to C4 built the clock tree on the placed design with the recipe of
the specification (M5 clock wire model, BUFx12 tree, macro clock pins taken
off before the tree and hung on an early tap afterwards). C1 to C3 used the
placement of run P3 (RTL of commit 7f37237), C4 and C5 the placement of P4
(commit 24ed05c). Arrivals are clock pin arrivals at SS with placement
parasitics, over the 8,869 flip-flops, from the clk port and including the
port's driving cell (about 34 ps at SS).

C1, LVT tree
------------

The first tree used LVT BUFx12 buffers. Its flops ranged from 329 to 416 ps
(mean 361) at SS. A clock path to the east edge showed about ten stages of
40 ps each::

     2   13.93   63.79   34.07  977.07 ^ clk (in)
     2   10.27   23.08   43.13 1020.20 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   21.93   34.15   41.82 1062.02 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   26.03   39.33   42.57 1104.60 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)

Two further faults showed in the same run. The macro tap search also
accepted nets behind a clock gate, which would have stopped a color macro's
clock with the resolve unit's gate. It now only walks the free tree, from the
clk port through buffers. Hanging both clock pins (25 fF each) straight on a
tree net moved that net's own sinks, so each macro now gets a BUFx12 of its
own beside its clock pins.

C2, SLVT tree
-------------

With SLVT buffers the mean fell to 317 ps, but the spread stayed at 286 to
376 ps. The late flops sat under the free register tree, which the builder
had delayed by five delay buffers in series (about 100 ps) to match the
branches behind the 55 clock gates::

     2   13.45   61.70   23.93  966.93 ^ clk (in)
     1    2.54   15.49   27.92  994.85 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_SL)
     1    2.50   11.83   20.49 1015.34 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_SL)
     ...
     1    1.11   10.67   19.50 1093.99 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_SL)

The free flops came out at 314 to 376 ps against 286 to 351 ps behind the
gates, so the delay overshot by about 30 ps.

C4, SLVT tree with the delay derated
------------------------------------

``-delay_buffer_derate 0.7`` keeps 70% of that delay. On P4's placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Flops at SS (ps)
     - Mean at SS
     - Flops at FF (ps)
     - Hold buffers
   * - C1, LVT
     - 329 to 416
     - 361
     - not measured
     - 4,723
   * - C2, SLVT
     - 286 to 376
     - 317
     - 177 to 244
     - 3,290
   * - C4, SLVT, derate 0.7
     - 287 to 328
     - 306
     - 177 to 205
     - 3,244

The flop skew is 41 ps at SS and 28 ps at FF. The macro taps came out 60 ps
early to 31 ps late, because near some macros no free net had the right
arrival within 30 um. The buffer's own delay and wire measured 50 to 55 ps on
every macro, so the next run searches 60 um and starts from 52 ps.

Hold repair added 3,244 buffers at a 5 ps margin. Most hold endpoints are
scan inputs: the flow leaves the scan enable free so that shift paths are
timed, and a direct QN to SI connection has little delay to lose to any
clock skew.
