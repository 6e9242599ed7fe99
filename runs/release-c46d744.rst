=====================================
Release 1.1 attempt at commit c46d744
=====================================

``make signoff`` ran in a clean clone of commit c46d744 made beside the
working checkout, on 8 threads, with its build folder empty, from 21:04 to
23:39. It built the base with the bank clock gates and the restitched chains
to GDS, and failed. Release 1.1 is therefore not signed off, and release 1.0
(commit 4fc499f) stays the signed-off release.

What it found
=============

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Cause
     - Fix
   * - flow to GDS
     - done; final report ``clk_l2`` setup -3.06 ps, hold +2.77 ps
     - ``rf_valid`` into ``u_prefill_queue.rf_ready``, met to its 10 ps
       margin at global route, came out 13 ps worse once routed
     - a702faf: LVT swaps on the routed layout, timed as the final report
       times it (+10.3 ps on this database)
   * - ``make eco``
     - stopped: ``[ERROR DRT-1231] Pin u_intake.g_entry\[0\].line\[263\]$_DFF_P_/SE
       does not have access point``
     - 25 RVT-to-LVT swaps left +2.5 ps, under the 5 ps margin, and the
       sizing round's three nets to route again met a pin the router could
       not reach
     - 706ab00: an LVT-to-SLVT round before sizing (+12.2 ps, 26 cells,
       nothing to route, on this base)
   * - sign-off of the base, ``--release``
     - SIGNOFF FAIL: equiv, rtl, structure, crossings, gatesim, power and ir
       stopped in Yosys; parasitics failed on 105 nets; slack failed by
       3.06 ps; goals and record followed
     - the restitch gave each scan-port repeater and the net it drives the
       same name (``Cannot add cell `\scan_in_repeater_0_1' because a signal
       with the same name was already created``), and the SPEF reader took
       those nets' nodes for instance pins (``STA-1652``)
     - a702faf: the nets are named ``..._net_N``
   * - IR case of the base
     - error, for the same Yosys stop
     -
     -
   * - clock tree
     - insertion and skew pass (table below); the bank gate table stopped
       (``ERROR no load of u_banks.g_bank[0].u_bank_gate.gate``)
     - the net's load had one value, and the check read only a range
     - 706ab00
   * - four-state run, scan shift
     - fail: Icarus refused the netlist (``'scan_out_repeater_8_2' has
       already been declared in this scope``)
     - the name clash above
     - a702faf
   * - SLVT share
     - pass
     -
     -
   * - planted faults
     - the clock-tree fault stopped on the bank gate table, the others not
       read to the end
     -
     -
   * - views and sign-off of the 1.04 GHz revision
     - not made, since the ECO stopped
     -
     -

The base's sign-off line::

   SIGNOFF FAIL bms-base (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Placement, grid, macros, routing, DRC, LVS, electrical, clocks, exceptions,
constraints and the bench passed. The record check also failed, as it must
after a change that moves the figures: runs/signoff.csv still holds release
1.0's, and the release run after the fixes is to renew it.

Figures of this base
====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (4fc499f)
     - This base (c46d744)
   * - cell area (um2), sign-off
     - 5,126.7
     - 4,681.9
   * - hold buffers (``make hold-cells``)
     - 5,587
     - 1,274
   * - of them on scan links
     - 4,962
     - 383
   * - scan links across leaf clock nets
     - 5,935
     - 536
   * - setup / hold slack, sign-off (ps)
     - +21.5 / +5.4
     - -3.06 / +2.77
   * - ``clk_l2`` insertion, slow / fast (ps)
     - 321.3 / 221.2
     - 313.2 / 215.8
   * - ``clk_l2`` skew, slow / fast (ps)
     - 30.7 / 30.5
     - 33.6 / 33.4
   * - wire length (um)
     - 307,170
     - 310,590

The clock figures come from ``make check-clock-tree`` in this run, over
7,213 ``clk_l2`` sinks with the sixteen macro clock pins. The bank gates'
own figures were read afterwards from the same database in a session of the
check's kind: the gate of bank 0 is an ``ICGx4_ASAP7_75t_SL`` loaded by
51.29 fF (two macro pins of 25 fF and 1.29 fF of wire), with +198.2 ps of
enable setup at the slow corner and +197.2 ps of enable hold at the fast one
(parasitics of the flow's SPEF, no OCV derate in that session).

Not checked
===========

The workload power and the IR case of this base were not measured, since
both stopped in Yosys. The power of build B (a1a2f85, runs/bank-gates.rst)
is the latest figure. The hand-off views of the base were written, and their
read-back (MACRO, NETLIST in both modes, GDS) passed, with the truncated
abstract failing as it must; those of the 1.04 GHz revision were not made.
