# Moraine-RAST on ASAP7, settings of the clock tree and later stages

# Clock tree
# The tree is BUFx12 from the root down, with wires estimated on M5 in
# cts_pre.tcl. The buffers are SLVT because an LVT tree put the flops at
# 329 to 416 ps at SS, about ten stages of 40 ps, over the 350 ps target.
# The builder delays the free register tree to match the gated branches
# behind the clock gates, and at full weight it overshot: five delay buffers
# (100 ps) put the free flops at 314 to 376 ps against 286 to 351 behind the
# gates. At 0.7 it adds about 70 ps.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0.7
export MIN_CLK_ROUTING_LAYER = M5
export RAST_CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(RAST_FLOW)/cts_pre.tcl
# The macro clock pins hang on a tap this far (ps) ahead of the latest flop,
# which bounds the skew over all sinks at SS by this lead and the ECO stage's
# trim tolerance (3 ps), inside 78 ps. On the tree stage's estimated wires
# the taps came out 4.8 to 15.8 ps earlier against the latest flop than on
# the extracted database (run M18, 9.1 ps on average), and every tap slowed
# by the ECO stage's trim cost macro input hold after routing, so the tree
# stage aims 9 ps later.
export RAST_MACRO_CLOCK_LEAD = 72
export RAST_MACRO_CLOCK_TREE_LEAD = 63
# A flip-flop farther than this (um) from its leaf buffer moves to the
# nearest leaf of its tree
export RAST_CLOCK_SINK_REACH = 30
# The raster setup's pass flip-flop launches onto 756 operand selects, and
# is clocked this far (ps) ahead of its leaf
export RAST_CLOCK_EARLY_SINKS = u_raster/u_setup/second_pass
export RAST_CLOCK_EARLY_LEAD = 35
# Taps are searched among tree nets with a pin within this distance (um),
# and a tap's cost counts 0.1 ps a micron. The free tree's nets come in steps
# of a buffer stage, and within 120 um two macros of run M9's first tree
# still found only nets 20 ps early, so the whole die is searched. Each of
# four rounds tries a new tap for every macro, and the nearest to the target
# is kept, because a far tap's wire changes the buffer's delay.
export RAST_MACRO_CLOCK_REACH = 300
export RAST_MACRO_CLOCK_ROUNDS = 4
# Each macro's clock pins get a buffer of their own, first guessed at this delay (ps)
export RAST_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export RAST_MACRO_CLOCK_BUFFER_DELAY = 52
# Port budgets follow the tree, so repair runs in the POST hook after the SDC
# has been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RAST_FLOW)/cts_post.tcl
# Hold is repaired with a little to spare beyond the 10 ps of uncertainty,
# setup with some for the wires that routing adds
export HOLD_SLACK_MARGIN = 2
export SETUP_SLACK_MARGIN = 10

# Global routing
# The hook repairs slew and hold again with margins for what extraction
# changes after routing. Extracted slews came out up to 12% above the global
# route's estimate (run F6). Hold lost at most 6.4 ps at 99% of the endpoints
# at FF (run V8). The rest, mostly the chain input registers at the far
# corner of the tree, is left to the ECO stage, which times extracted wires.
export POST_GLOBAL_ROUTE_TCL = $(RAST_FLOW)/route_post_grt.tcl
export RAST_ROUTE_SLEW_MARGIN = 15
export RAST_ROUTE_HOLD_MARGIN = 7
export RAST_ROUTE_PORT_HOLD_MARGIN = 20
# Macro inputs are repaired for 10 ps more, over the SDC's 10 ps of hold
# uncertainty
export RAST_ROUTE_MACRO_HOLD_EXTRA = 10
export RAST_ROUTE_HOLD_UNCERTAINTY = 10
