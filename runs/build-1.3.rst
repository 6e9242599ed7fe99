===================================
Release 1.3 working build and ECO
===================================

Release 1.3 changes the RTL of the three readies at a ``clk_l2`` reset and
the flow's budget of ``scan_en``, and judges the IR case at the supply that
its limit is a share of. Both RTL and constraints changed, so the base was
made again by a new run from synthesis (build G) rather than by an ECO of
release 1.2's routed base, and the 1.04 GHz revision was made again from it.
All runs used 8 threads. Slack in ps, setup at the slow corner and hold at
the fast corner.

Readies at a clk_l2 reset
=========================

The locked model keeps ``ev_ready``, ``inv_ready`` and ``rf_ready`` low in
the cycle before the edge at which a ``clk_l2`` reset acts. On release 1.2's
RTL ``test=reset_l2`` fails::

   FAIL  bench        14 of 15 items passed, 21 s
           fail run/test=reset_l2: BENCH FAIL: ev_ready is 1, expected 0 (buffer holds 1), after: [2475000 ps, edge 2474]

The ready registers of the intake and of the prefill queue were cleared only
by the synchronized reset, which acts at the same edge as the transfer that
it should have prevented. Using the synchronizer's first stage one edge
earlier would take a stage that may be metastable into logic, which the
crossings check rejects. Each ready output is now its ready register masked
by the synchronizer's output (``ready & !reset_l2``), which is asserted from
the second edge after ``rst_l2_n`` falls. A push at the edge at which the
reset acts is still undone by it. The register port needs no change, since
its ``clk_l2`` side neither serves a request nor raises its acknowledge at
the edge at which the reset acts. With the change every bench run passes,
with coverage at 100% and every mutant caught (``make ci``).

The second stage of the synchronizer is now a port register. Sign-off puts
its clock 14.6 ps after the mean arrival at the slow corner, within the
50 ps limit.

scan_en budget
==============

The flow gave ``scan_en`` a maximum input delay of 40% of the ``clk_l2``
period (400 ps) against ``clk_reg``, where the documents give 40% of the
10 ns shift period. It now uses 4.0 ns. The ten-cycle multicycle into
``clk_l2`` was set in the post-tree, routed-repair and final-timing hooks
only. Before the tree, with 4.0 ns outside and no multicycle, the enable
is timed into the next 1 ns ``clk_l2`` edge. On build G's global placement,
with the multicycle taken out of its constraints, that reads::

   u_prefill_queue.entry[1].beat[126]$_DFF_P_/SE  912.17  5767.47  -4855.30 (VIOLATED)

so the first start of build G was stopped in placement and the multicycle
moved into the flow SDC, which every stage reads. After the tree the
enable keeps 4.1 ns of setup slack, and its hold delay still needs five
buffers::

   [INFO FLW-0621] scan enable delay of 5 buffers: SE hold slack 22.9 ps, setup slack 4118.3 ps

IR case at 0.63 V
=================

The IR case compared the locked 2% with the typical corner's 0.7 V and
drew the added macro power as current at that voltage. It now takes its
power at the slow corner (``[power] corner = "SS"``), so 2% is 12.6 mV and
16 macros at 3 mW draw about 76 mA. Goals hold ``ir_drop_mv`` to the
block's share of 6.3 mV, with 6.0 mV for the base, in the IR case and in the
main run at the workload's own power. The IR case now also runs the bench,
placement and, for the ECO, frozen checks, which give the other goals'
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Drop, worst rail (mV)
     - Share of 0.63 V
     - Worst point
   * - base, workload, typical corner
     - 28.18
     - 5.32
     - 0.84%
     - ``clkbuf_0_u_prefill_queue.head_clk`` (193.2, 256.2)
   * - base, IR case, slow corner
     - 72.21, macros 58.89
     - 5.28
     - 0.84%
     - the same buffer
   * - 1.04 GHz, IR case, slow corner
     - 73.12, macros 59.32
     - 5.46
     - 0.87%
     - the same buffer

The worst point is a clock buffer next to the prefill head registers in
the north band, so the drop follows the standard cells' current near it
rather than the macros'. The workload run at the typical corner, with less
current in all but more in those cells, drops as much as the IR case.

Build G
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Build F (release 1.2)
     - Build G (release 1.3)
   * - cells after synthesis
     - 20,784
     - 20,888
   * - placement repair: long wires split (buffers)
     - 48 (72)
     - 49 (76)
   * - ``make check-placed-timing`` (limit -50.0)
     - -28.1, ``u_prefill_queue.rf_ready``
     - +0.6, ``u_prefill_queue.ready``
   * - routed repair: slew swaps, setup swaps, hold buffers
     - 1, 0, 50
     - 3, 0, 26
   * - routed repair: hold WNS before and after
     - +4.7, +10.1
     - +7.0, +10.2
   * - routed repair stage, detailed route again
     - 770 s, 0 violations
     - 0 violations
   * - final report, ``clk_l2`` setup, hold
     - +20.71, +10.04
     - +21.55, +9.21
   * - hold buffers (``make hold-cells``), on scan links
     - 1,108, 394
     - 1,023, 386
   * - instances, taps and fill left out
     - 24,273
     - 24,138
   * - standard-cell area (um2)
     - 4,678.0
     - 4,651.0
   * - ``clk_l2`` insertion, skew, slow (``make check-clock-tree``)
     - 323.6, 34.6
     - 319.6, 37.2
   * - SLVT share (``make check-vt-share``)
     - 4.57%
     - 3.83%

ECO to 1.04 GHz
===============

The first ECO of build G repaired setup to its 5 ps margin in its own
session, which loads both corners, and sign-off then read less::

   threshold round pass 0: 32 cells, 0 undone for hold, setup WNS 5.4 ps, hold WNS 6.8 ps
   setup/func/SS 0.00475 ns (at least 0), rf_valid to u_prefill_queue.ready$_SDFF_PN0_/D

+4.75 ps is under the aim of +5 ps. The session read that path 0.65 ps
kinder than sign-off's timing with one corner loaded, so the ECO's setup
margin was raised to 6 ps. The threshold round again stopped at 5.4 ps
with 32 swaps, and the sizing round then ran for the first time on a
release base. It sized one cell up, and the incremental route took the
three nets of that cell and the 33 nets whose wire ends were cut over a
pin::

   ECO sizeup 8.4 0.0 6.8 0.0 0 33 0 0 33 0.14 3.88
   [INFO FLW-0703] 3 nets to route again
   [INFO FLW-0707] 33 nets with a wire end cut over a pin to route again
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO margin 5 ps
     - ECO margin 6 ps
   * - threshold swaps, resized cells
     - 32, 0
     - 32, 1
   * - touched (share of 24,138)
     - 32 (0.13%)
     - 33 (0.14%)
   * - nets routed again
     - 0
     - 36
   * - SLVT share
     - 3.88%
     - 3.88%
   * - ECO's final timing, setup, hold
     - +4.7, +6.8
     - +8.4, +6.8
   * - sign-off setup, hold
     - +4.75, +6.76
     - +8.36, +6.76
   * - sign-off nets rerouted (``frozen``)
     -
     - 20

Sign-off of build G
===================

``signoff run signoff/bms.toml --record`` (out folder
build/signoff/base-record) and the same with ``-D variant=eco``
(build/signoff/eco-record), the ECO at the 6 ps margin::

   SIGNOFF PASS bms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bms-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's worst setup is ``rf_valid`` to ``u_read_request.request_gate.gate/ENA``
(+15.4 ps) and its worst hold ``u_read_select.rd_line_addr[20]`` (+9.9 ps).
At 1.04 GHz the worst setup is ``u_predecode.pd_recordable[0]`` to
``u_compact.cmp_hi[6]`` (+8.4 ps) and the worst hold the scan link from
``u_prefill_queue.ready`` to ``u_banks.hold_count[1]`` (+6.8 ps), which the
ECO does not touch. The workload's own power is 28.18 mW in the base and
29.18 mW at 1.04 GHz, of which the macros draw 12.97 and 13.40 mW.
The base's record run was made before the goal on ``ir_drop_mv`` joined
the main run, and measured 5.32 mV against its 6.0 mV. The 1.04 GHz record
run judged it: 5.51 mV against 6.3 mV.

Not run on build G: the hand-off views and their checks, the scan shift
check and the planted faults of the own checks, which the release run
makes. ``make layer-fit`` was not run again, so the fast corner's wire
figures are still those of release 1.2.
