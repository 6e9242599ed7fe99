=====================================================
Release 1.1 base after the fixes, working build D
=====================================================

Build D ran the flow of commit a702faf in the working checkout, on 8
threads, from the placed database of the release 1.1 attempt (commit
c46d744, runs/release-c46d744.rst), whose synthesis, floorplan and placement
the fixes do not touch; its tree step gave the same 1,131 hold buffers and
536 links across leaf nets as the attempt. The flow of the current commit is
that of a702faf. This is not a release run: it did not start from a clean
clone, and its 1.04 GHz revision is not made.

Base
====

``signoff run signoff/bms.toml --record`` on the routed base::

   SIGNOFF PASS bms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed setup repair moved four cells on the two input paths into the
prefill queue's ready register and the read request's gate enable from RVT
to LVT::

   [INFO FLW-0728] setup repair: setup WNS -3.1 ps before, margin 3 ps
   [INFO FLW-0725] setup repair pass 0: 4 cells to LVT, setup WNS 10.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (4fc499f)
     - Build D
     - Run
   * - setup / hold slack (ps)
     - +21.5 / +5.4
     - +10.3 / +2.8
     - sign-off, slack
   * - workload power, steady state (mW)
     - 61.0, macros 45.5
     - 28.1, macros 13.0 (goal 30)
     - sign-off, power and goals
   * - static IR drop at the workload's power
     - 
     - 0.66% (4.65 mV)
     - sign-off, ir
   * - static IR drop, specification's case (every macro +2.87 mW, 74.0 mW)
     - 0.68% (each macro topped up to 3 mW)
     - 0.69% (4.81 mV)
     - ``make ir-case-base``
   * - cell area (um2), placed cells
     - 5,126.7, 28,874
     - 4,681.9, 24,391
     - sign-off, placement
   * - ``clk_l2`` insertion / skew, slow (ps)
     - 321.3 / 30.7
     - 313.2 / 33.6
     - ``make check-clock-tree``
   * - ``clk_l2`` insertion / skew, fast (ps)
     - 221.2 / 30.5
     - 215.8 / 33.4
     - ``make check-clock-tree``

Release 1.0's power over the same window was measured with ``signoff run
signoff/bms.toml --only power`` and the window of commit c46d744 on the
databases of its release run (runs/release-4fc499f.rst): 61.0 mW in the
base, 45.5 mW of it in the macros, and 63.3 mW in the 1.04 GHz revision,
47.2 mW in the macros, the latter with a window 1.4 ns earlier than the one
now committed. Its own release run had judged the whole workload run, with
0.17 mW added to each macro (56.7 mW).

``make checks check-scan-shift`` passed: clock tree, SLVT share, four-state
run and the shift of all 16 chains on the restitched netlist. The bank gate
table of the clock-tree check:

.. list-table::
   :header-rows: 1

   * - Bank gate
     - Cell
     - Load (fF)
     - Enable setup, slow (ps)
     - Enable hold, fast (ps)
   * - bank 0
     - ICGx4_ASAP7_75t_SL
     - 51.3
     - +198.2
     - +197.2
   * - bank 1
     - ICGx4_ASAP7_75t_SL
     - 51.2
     - +100.8
     - +177.6
   * - bank 2
     - ICGx4_ASAP7_75t_SL
     - 51.4
     - +165.2
     - +194.5
   * - bank 3
     - ICGx4_ASAP7_75t_SL
     - 51.4
     - +102.7
     - +154.8
   * - bank 4
     - ICGx4_ASAP7_75t_SL
     - 51.4
     - +231.8
     - +213.0
   * - bank 5
     - ICGx4_ASAP7_75t_SL
     - 51.2
     - +216.4
     - +207.8
   * - bank 6
     - ICGx4_ASAP7_75t_SL
     - 51.4
     - +166.1
     - +247.3
   * - bank 7
     - ICGx4_ASAP7_75t_SL
     - 51.3
     - +134.9
     - +242.3

Each gate drives two macro clock pins of 25 fF, so every load is above the
46.08 fF that ``ICGx1`` may drive; the slacks come from the check's own
session with the flow's SPEF for both corners and without the OCV derate.
The macro clock pins are among the 7,213 ``clk_l2`` sinks of the insertion
and skew figures, and the earliest sinks at both corners are macro pins.

The base row of runs/signoff.csv comes from this run.

1.04 GHz revision
=================

``make eco`` on this base failed three times, which leaves the revision open:

- With the ECO of 706ab00, the repair session read its parasitics after its
  constraints, picked another reference register for the port budgets, and
  saw +12.2 ps after 22 threshold swaps, while the final database, timed as
  sign-off times it, missed by 3.0 ps on ``pf_ready`` into
  ``clock_gate_clone_10/ENA``. The session now reads them first.
- With the parasitics first, threshold swaps left -2.2 ps on ``rf_valid``
  into ``u_prefill_queue.rf_ready``, whose cells were all SLVT by then; one
  cell was sized up (+8.0 ps), and the detailed route of its three nets
  stopped with ``[ERROR DRT-1231] Pin u_intake.g_entry\[0\].line\[263\]$_DFF_P_/SE
  does not have access point``, as in the attempt.
- Swapping every cell on the failing paths one threshold down in each pass
  (41 cells) gave the same -2.2 ps and the same resize.

The ECO's sign-off, its IR case and its hand-off views were not run.
