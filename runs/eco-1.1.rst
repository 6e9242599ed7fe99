=====================================
Timing ECO to 1.04 GHz on release 1.1
=====================================

``make eco`` on build D, the routed base of runs/build-a702faf.rst, with
``clk_l2`` at 961.5 ps and the base's extracted parasitics at both corners.
At that period the base misses setup by 13.2 ps on one path, ``rf_valid``
into ``u_prefill_queue.rf_ready``, and holds by 2.8 ps. Touched counts are
against the base's 24,407 instances (taps and fill left out), whose 3% is
732.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Script
     - Setup WNS, slow
     - Hold WNS, fast
     - Touched
     - Result
   * - 1
     - 74c8ef6, with the nets of cells beside a resized one routed again
     - -2.2 after 41 swaps, +8.0 after one cell sized up
     - +2.8
     - 42
     - stopped in detailed routing, DRT-1231
   * - 1, fallback
     - every signal net outside the clock tree routed again on its guides
     - +8.0 before extraction
     - +2.8
     - 42
     - routed with 0 violations in 30 minutes; no database written
   * - 2
     - capturing registers swapped too
     - +0.6
     - -3.2, then a hold buffer
     - 46
     - stopped (hold buffer to route)
   * - 3
     - 322e826, swaps that break hold taken back
     - +0.6
     - +2.8
     - 44 (0.18%)
     - closed, nothing routed

Attempt 1 swapped every cell on the failing path one threshold down and
left -2.2 ps with all of them SLVT. The sizing round then sized up one cell
(``[INFO RSZ-0051] Resized 1 instances: 1 up``), and the detailed route of
its three nets and of 591 nets of neighbouring cells stopped 30% into its
first iteration::

   [ERROR DRT-1231] Pin u_intake.g_entry\[0\].line\[192\]$_DFF_P_/SE does not have access point

The ECO of c46d744 had stopped on the same kind of pin, the scan enable of
another entry flop, with only three nets to route. The router raises this
error when none of a pin's access points lies inside the window that it is
repairing. The base is not missing them: all 25,710 signal nets carry
guides, and every signal pin of every cell has a preferred access point in
the database. Routing the neighbours' nets again did not help, so that rule
was dropped. Routing every signal net again on its guides did: 0 violations
after 30 minutes 15 seconds. That session ended before it wrote its
database, because the script was edited while it ran, so the slack of a
rerouted revision was not measured. `make eco` keeps the full reroute as
its fallback.

Attempt 2 avoids routing. The path is an input port path whose largest
stage is a ``NAND2x1`` driving the long net from the south band to the north
band (135.6 ps). The round had swapped only cells whose outputs lie on a
failing path, so the capturing register, an LVT ``SDFHx1``, kept its
threshold. Moving it to SLVT shortens its setup time, which takes the path
from -2.21 to +0.64 ps in a separate timing session.
The round swapped the capturing registers of every path under the 5 ps
margin, and one of them pulled the hold of
``u_read_select.rd_line_addr[33]`` to -3.2 ps. Attempt 3 takes back any
swap that lies on a hold path under the hold floor (the lower of the 5 ps
margin and the hold slack before the pass)::

   [INFO FLW-0709] threshold round pass 0: 45 cells, 1 undone for hold, setup WNS 0.6 ps, hold WNS 2.8 ps

No net changes, so no net is routed and the base's parasitics still hold.
The final database, extracted again and timed one mode and corner a
session, reads::

   func   slow  setup WNS      1.0  TNS       0.0   hold WNS     21.3  TNS       0.0
   func   fast  setup WNS    162.4  TNS       0.0   hold WNS      2.8  TNS       0.0
   shift  slow  setup WNS   4274.9  TNS       0.0   hold WNS     21.3  TNS       0.0
   shift  fast  setup WNS   4460.8  TNS       0.0   hold WNS      2.8  TNS       0.0

The ECO's own timing is close to sign-off's. On the base at 1.0 ns it reads
the same path at +9.9 ps, against sign-off's +10.3 ps, and the same hold
figure of +2.77 ps.

Sign-off
========

``signoff run signoff/bms.toml -D variant=eco --record`` on that database
(out folder build/signoff/eco-record) passed every check but two::

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row bms-eco:slack: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row bms-eco:record: remove the row

Both are the pending rows of the open revision, which 322e826 removes. The
record run wrote the revision's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 1.04 GHz
     - Release 1.1, 1.04 GHz
   * - Setup slack, slow corner (ps)
     - +11.1
     - +1.0
   * - Hold slack, fast corner (ps)
     - +5.4
     - +2.8
   * - Instances touched
     - 14 (0.05%)
     - 44 (0.18%)
   * - SLVT share (ECO report)
     - 3.62%
     - 4.74%
   * - Workload power, steady state (mW, estimate)
     - 63.3
     - 29.1
   * - IR case, every macro at 3 mW or more (estimate)
     - 0.71%
     - 0.71% (``make ir-case-eco``, 75.0 mW in all)

The revision closes with 1.0 ps of setup slack, well under the 5 ps that
the ECO aims for. More would take sizing, and sizing needs routing, which
on this base stops with DRT-1231 unless every signal net is routed again.
