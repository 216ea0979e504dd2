Slew and hold repair after global routing
=========================================

Run R7 is F6's design with the repairs of ``flow/route_post_grt.tcl`` after
global routing: ``repair_design`` with a 15% slew margin and ``repair_timing
-hold`` with a 12 ps margin, in the flow's own SDC mode. The margins cover
what F6's sign-off found below the flow's view (extracted slews up to 12%
higher, hold at one corner up to 9 ps lower). The hold repair inserted 2,974
buffers, most of them on scan-input paths, which the flow's mode times with
the scan enable free. Global routing took 22.7 minutes with the repair,
detailed routing ended with no violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - F6
     - R7
   * - Setup WNS, func SS
     - +15.7 ps
     - +21.9 ps
   * - Hold WNS, func FF
     - -6.7 ps, 25 endpoints
     - -3.1 ps, 1 endpoint
   * - Hold WNS, func TT
     - -2.2 ps, 4 endpoints
     - +5.9 ps
   * - Slew at SS
     - 8 pins over
     - none over
   * - Scan outputs without a port buffer
     - 12
     - 8
   * - Placed cells, utilization
     - 66,131, 58.6%
     - 69,113, 59.8%
   * - IR drop, power
     - 1.89%, 83.4 mW
     - 1.89%, 83.5 mW
   * - Clock insertion and skew at SS (own report)
     - 290.3 ps, 64.3 ps
     - 290.4 ps, 64.7 ps

Sign-off, run with ``--record`` (``runs/signoff.csv``)::

    FAIL  slack        51 of 57 items passed
            fail hold/func/FF: -0.003083 ns (at least 0), chain_in[9] to u_chain/passed[9]$_DFF_P_/D; 1 of 18940 endpoints miss
    FAIL  electrical   18 of 22 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[10], scan_out[3], ...
    SIGNOFF FAIL moraine_rast (not signed off): 26 passed; failed: slack, electrical, record

The remaining electrical and record failures were the F6 pending rows that no
longer fail. Those rows are now removed. The own checks ``check-vt`` (SLVT
21.78%), ``check-outline``, ``clock-report`` and ``scan-sim`` pass on R7. The
other own checks and the views were run on F6 only.
