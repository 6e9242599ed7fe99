===============================================
Clean build of commit ab384ec, repair margins
===============================================

Commit ab384ec makes the flow repair to 30 ps of hold and 20 ps of setup
before routing (runs/timer-compare.rst). It was built in a clean clone made
beside the working checkout, on 8 threads, with an empty build folder, from
11:40. This is not a release run. The figures of the margins moved more than
2% from runs/signoff.csv, so the two ``--release`` sign-off runs of
``make signoff`` had to fail their ``record`` check. They were to be stopped
as they started, and sign-off was run with ``--record`` instead
(``make signoff-record``), which renews the record and judges every other
check the same way.

The script that stopped them matched the recipe shell of ``make signoff``,
whose command line names both runs, and stopped it at 13:56, after the ECO's
GDS was written. ``make signoff`` therefore exited with 2. The rest of the
chain was run in the same clone by hand, with the recipe's own lines: the
last lines of ``make eco`` (copying the ECO database and its mode timing),
``make handoff-views``, ``make handoff-check handoff-check-fault``,
``make checks``, ``make check-scan-shift``, the fault targets and the SLVT
share of the ECO.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow to GDS
     - done at 13:30; final report ``clk_l2`` setup +35.47 ps at 1.0 GHz,
       the same as the build of runs/timer-compare.rst at 6 threads
   * - ``make eco``
     - 26 RVT-to-LVT swaps, 0.08% of the instances touched, SLVT 3.30%,
       setup +7.2 ps and hold +15.3 ps at 961.5 ps
   * - views, their read-back and its fault
     - written for both revisions; abstract, netlist in both modes and GDS
       read back and pass for both; the truncated abstract fails as it must
   * - own checks and their faults
     - clock tree, SLVT share (3.30% in the ECO), four-state run and scan
       shift of 16 chains pass; each fails on its planted fault as it must
   * - sign-off of the base, ``--record``
     - SIGNOFF FAIL, 27 checks passed, electrical failed
   * - sign-off of the ECO revision, ``--record``
     - not run, since ``make signoff-record`` stops after a failing base

The base run printed::

   fail slew/func/SS: 1 pins over; worst _22422_/B1 0.3241 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _22422_/B1 0.3241 ns (at most 0.32)
   SIGNOFF FAIL bms-base (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``_22422_/B1`` is in the read select of bank 7 and is driven by
``place6781``, a buffer that repair adds at placement. The slew repair on the
routed layout found the pin at 358.0 ps and swapped its driver from RVT to
LVT, as it does in release 1.0, where the pin starts at 347.9 ps and ends at
314.8 ps::

   [INFO FLW-0723] slew repair: place6781 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for _22422_/B1

With the margins the routed slew before the swap was 10.2 ps higher, and one
Vt step left the pin 4.1 ps over the limit. The repair does not time
the pin again after its swap, so it did not see that. Commit 7460ea2 took
the margins out again. The record was renewed in the clone by the failing
run and was not taken into the repository.

Before and after
================

Release 1.0 is commit 4fc499f (runs/release-4fc499f.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 4fc499f
     - ab384ec
   * - base setup slack, slow corner (ps)
     - +21.5
     - +35.5
   * - base hold slack, fast corner (ps)
     - +5.4
     - +15.3
   * - worst slew, ``_22422_/B1``, slow corner (limit 320 ps)
     - 314.8
     - 324.1 (fail)
   * - cells after routing
     - 28,874
     - 31,636
   * - hold buffers
     - 5,587
     - 8,341
   * - standard-cell area (um2), utilization
     - 5,126.7, 51.3%
     - 5,405.5, 51.6%
   * - wire length (um)
     - 307,170
     - 312,429
   * - power of the workload (mW), static IR drop
     - 56.7, 0.68%
     - 56.8, 0.68%
   * - ECO at 961.5 ps: setup, hold (ps)
     - +11.1, +5.4
     - +7.2, +15.3 (mode timing, sign-off not run)
   * - ECO: instances touched, SLVT share
     - 14 (0.05%), 3.62%
     - 26 (0.08%), 3.30%

Not checked
===========

- No ``make signoff`` of this commit ran to its end, so it is not signed off
  as a release. A clean run of the commit that holds the renewed record is
  the next release run.
- The typical-only SRAM model stands in at every corner, so every figure on a
  macro path, the power and the drop are estimates.
