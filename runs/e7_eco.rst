Post-route repair attempts
==========================

Sign-off of run F6 left hold misses at TT and FF, eight slew misses at SS and
12 scan outputs without a port buffer. Run E7 tried to repair them on the
routed database (``5_2_route.odb`` of F6) in a scripted stage: read the
database, extract parasitics, add the port buffers by odb edits, run
``repair_design`` and ``repair_timing -hold``, legalize only new and resized
cells, destroy the wires of every net on a changed cell (1,321 nets), route
them again with an incremental global route and ``detailed_route``.

The functional-mode session with both corners loaded saw a worst hold slack
of -37 ps on ``chain_in[18]`` into ``u_chain/passed[18]``, against sign-off's
-6.7 ps at FF alone. The session's input-delay reference register differed
from the one that sign-off picks at one corner, so it found 485 endpoints and
inserted 691 hold buffers. Detailed routing then went wrong::

    [INFO DRT-0184] Done with 289640 vertical wires in 5 frboxes and 196418 horizontal wires in 7 frboxes.
    Completing 30% with 722731 violations.
    Completing 50% with 722731 violations.

Track assignment covered the whole design, so the router treated every net as
new. A first try, with the incremental global route started after the edits,
showed the same count. Both runs were stopped, and the stage was removed.

The slew and hold repairs moved into a hook after global routing
(``flow/route_post_grt.tcl``, run R7), with a 15% slew margin and a 12 ps hold
margin to cover the differences seen above. Adding the port buffers in the
same hook crashed the global router twice, once without and once with
legalization ahead of ``global_route -end_incremental``::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     8# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

So the scan-output port buffers are still missing. They belong in the scan
stitch, before placement, which the next full run can take.
