==================================
Routed base with the SLVT spine
==================================

The flow of commit 49006ed builds the ``clk_l2`` tree in its clock-tree hook
(runs/clock-tree.rst) and otherwise runs as for commit e907574. It was taken
from synthesis to GDS on 8 threads in about an hour, and ``signoff run
signoff/bms.toml`` judged the result (out folder build/signoff/base3).

.. list-table::
   :header-rows: 1

   * - Figure
     - e907574
     - 49006ed
   * - ``clk_l2`` insertion and skew, slow corner (own check)
     - 503 / 91 ps
     - 317.6 / 31.7 ps
   * - clock-pin slew at the typical corner
     - 201 ps on 215 pins
     - 53.7 ps
   * - setup WNS, sign-off
     - -0.4 ps
     - +20.2 ps
   * - hold WNS, sign-off
     - -33.1 ps
     - +0.9 ps (fast corner)
   * - hold cells after the tree
     - 6,231
     - 5,197
   * - global-route overflow
     - 0
     - 0 (M6 9.0% used)
   * - cells without taps and fill
     - 29,376
     - 28,479
   * - SLVT share
     - 0%
     - 3.51%
   * - static IR drop
     - 1.34%
     - 0.67%

The input ports that missed hold against the mean clock arrival now pass,
because the registers behind them are clocked within 20 ps of the mean (port
skew 19.8 ps at the fast corner). Sign-off passed 25 checks and failed
electrical and record::

   fail slew/func/SS: 2 pins over; worst _22422_/B1 0.3666 ns (at most 0.32),
        u_intake.g_entry[0].line[307]$_DFF_P_/SI 0.334 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_in[10], scan_in[11], scan_in[12], scan_in[13]
   fail setup_slack_ns: 0.020226, recorded as -0.000438 (within 0.02)

Both slew pins are on nets that repair left just under 320 ps at global route
and that came out slower once routed. The four scan inputs had no buffer
because the flow buffers its inputs before the chains are stitched, and only
the ports whose first flop lay far away had picked up a repair buffer. Commit
b879ade repairs slew to 20% under the limit and places a buffer at each
``scan_in`` pin as the chains are stitched. The record is renewed from the
release run of that commit.

The project's own checks on this database pass: clock tree (above), scan shift
through all 16 chains, the four-state run with no unknown control output after
reset, and the SLVT share.
