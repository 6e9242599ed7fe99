====================================================
Bank clock gates and scan order by leaf clock net
====================================================

Release 1.0 spent 45.3 of its own 54.0 mW of workload power in the macros,
whose clocks ran in every cycle, and carried 5,587 hold buffers, 4,962 of
them on scan links between flops on different leaf clock nets
(runs/hold-cells.rst). Commit c3bdf51 gates each bank's two macro clocks
with a ``bms_clock_gate`` enabled by the bank's access term, and stitches the
chains again after the tree, by leaf clock net and location
(flow/scripts/scan_restitch.tcl). The builds below were made in the working
checkout on 8 threads (build C on 4) and were stopped or judged before
routing, except build B. Each found a fault that the next commit fixed.

Builds
======

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Reached
     - Found
   * - A
     - c3bdf51
     - detailed routing, stopped
     - Links across leaf nets fell from 5,988 to 536 and the hold buffers
       after the tree from 5,529 to 1,121. At global route ``scan_out[0]``
       missed its functional budget by 118.7 ps: the port buffer stayed where
       the chain had ended before the restitch, and slew repair buffered the
       new link with BUFx3 cells.
   * - B
     - a1a2f85, from A's placement
     - GDS; sign-off of slack, power, electrical
     - Moving the port buffer to the new last flop did not help, since the
       hook before global routing moves it back to its port. Sign-off
       (``--only slack,power,electrical,clocks,goals``) failed setup on
       ``scan_out[8]`` (-74.9 ps), setup from ``rf_valid`` into the read
       request's gate enable (-4.1 ps) and hold from ``scan_in[4]`` into a
       chain that starts beside its port (-2.6 ps). Power passed.
   * - clean clone
     - e9c6621
     - global route, failed
     - The hook before global routing looked for the port on the net of
       ``scan_out_buffer_*``, which now drives a repeater, and stopped with
       ``Empty command name``.
   * - C
     - bc645c3, from the clone's placement
     - global route
     - With a BUFx8 every 100 um on the port links, ``scan_out[7]`` still
       missed by 70.6 ps, because chain 7 ended in the far north-west.

The fixes that followed: a1a2f85 placed each scan_out buffer at its chain's
new last flop; e9c6621 put repeaters on the long port links; bc645c3 made the
hook before global routing move whichever cell drives each scan_out port;
44ec2bc ends each chain at its end nearer its scan_out port and repeats with
BUFx12f every 80 um; f74153e repairs setup to a 10 ps margin and puts at
least one repeater on every scan_in link. A hold margin of 20 ps was not
taken, because after the restitch 5,066 scan links sit between 15 and 20 ps
of hold slack on the estimated wires (build B, after the tree), and such a
margin would buffer them again.

The restitch in build A::

   [INFO FLW-0541] Scan restitch before: 16 chains 7337 flip-flops 17753.4 um 5988 links across leaf clock nets.
   [INFO FLW-0541] Scan restitch after: 16 chains 7337 flip-flops 20143.0 um 536 links across leaf clock nets.
   [INFO RSZ-0032] Inserted 1121 hold buffers.

The miss in build C at global route::

   final |  12 |  29 |  3 |  0 |  0 |  -0.0% |  -70.649 |  -70.6 |  -70.6 |  1 | scan_out[7]

Power window
============

The workload run holds the reset, the initialization sweep, which clocks
every macro for 2,048 cycles, the filling of banks 4 to 7, the steady state
of evictions to banks 0 to 3 and refills to banks 4 to 7 (edges 2711 to
3771), and mixed traffic. Over the whole run the routed base of build B drew
29.5 mW, 21.1 mW of it in the macros, which the sweep keeps clocked for a
third of the run. Over the steady state it drew 28.1 mW, 13.0 mW of it in
the macros, the four clocked macros at 2.69 pJ a cycle and the leakage of all
sixteen. Commit c46d744 makes the steady state the power window of both
revisions. Both figures are estimates, since the macro's view is typical
only.

Not checked
===========

Build B's database was not timed by the full sign-off run, and its
electrical, clocks and goals checks were not read to the end; it served only
to find the misses above.
