=============================
Release run of commit 4fc499f
=============================

``make signoff`` ran in a clean clone of commit 4fc499f made beside the
working checkout, on 8 threads, with its build folder empty. It rebuilt the
base from the RTL to GDS, made the 1.04 GHz ECO on a copy of the routed base,
wrote and read back the hand-off views of both revisions, judged both with
``signoff run ... --release`` and ran every own check with its planted fault.
It started at 09:42 and ended at 12:50 (3 hours 8 minutes, with a second build of the base running beside it for most of that time), and make exited with 0.
This commit is release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - flow to GDS
     - done; final report ``clk_l2`` setup +21.48 ps at 1.0 GHz
     - 10:59
   * - ``make eco``
     - 14 RVT-to-LVT swaps, 0.05% of 28,890 instances touched, SLVT 3.62%,
       setup +11.1 ps and hold +5.4 ps at 961.5 ps
     - 11:23
   * - ``make handoff-views``, both revisions
     - done
     - 11:40
   * - ``make handoff-check``
     - MACRO, NETLIST (both modes), arcs and GDS pass for both revisions
     -
   * - ``make handoff-check-fault``
     - fails on the truncated abstract as it must (``ODB-0292``)
     -
   * - sign-off of the base, ``--release``
     - SIGNOFF PASS, 29 checks passed
     - 12:14
   * - clock tree, SLVT share, four-state run, scan shift of 16 chains
     - pass
     -
   * - each own check on its planted fault
     - fails as it must (clock tree, SLVT share, four-state run, floorplan,
       scan shift)
     -
   * - sign-off of the ECO revision, ``--release``
     - SIGNOFF PASS, 30 checks passed
     - 12:50

The verdict lines::

   SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the copied limits with the locked ones
(``PASS lock 2 of 2 items passed``), since the clone stood beside the folder
that holds them. The ``record`` check compared each run's figures with
runs/signoff.csv and passed (18 of 18).

Before and after
================

The clean clone reproduced the base built in the working checkout by the
flow of commit 2a4c189 and the ECO of commit c86d871 figure for figure. The
code that changed in between (the hand-off views, the final report's timing
and the mode timing of the ECO) reports on the databases and does not change
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 2a4c189
     - Base, 4fc499f
     - ECO, c86d871
     - ECO, 4fc499f
   * - setup slack, slow corner (ps)
     - +21.5
     - +21.5
     - +11.1
     - +11.1
   * - hold slack, fast corner (ps)
     - +5.4
     - +5.4
     - +5.4
     - +5.4
   * - cells after routing
     - 28,874
     - 28,874
     - 28,874
     - 28,874
   * - cell area (um2)
     - 5,126.7
     - 5,126.7
     - 5,126.7
     - 5,126.7
   * - wire length (um)
     - 307,170
     - 307,170
     - 307,170
     - 307,170
   * - power of the workload (mW)
     - 56.7
     - 56.7
     - 58.7
     - 58.7
   * - static IR drop, worst rail
     - 0.68%
     - 0.68%
     - 0.71%
     - 0.71%
   * - ``clk_l2`` insertion, slow / fast (ps)
     - 321.3 / 221.2
     - 321.3 / 221.2
     - 321.3 / 221.2
     - 321.3 / 221.2 (tree frozen)
   * - instances touched, SLVT share
     -
     -
     - 14 (0.05%), 3.62%
     - 14 (0.05%), 3.62%

The hand-off views were written again from these databases, and the model
arcs read back equal those of runs/handoff-views.rst (``ev_valid`` setup
133.9 ps slow and 40.2 ps fast, ``clk_l2`` to ``pf_valid`` 498.4 ps and
297.2 ps in the base).

Not checked
===========

- runs/signoff.csv was not renewed from this run with ``make
  signoff-record``. Its figures in report.json of both sign-off runs equal
  the file's to the precision that the file keeps, so the renewal was stopped
  in its base run to leave the cores to the next build.
- ``make ci`` was not part of this run. Its bench step fails at this commit:
  ``signoff run ... --only lock,design,bench,coverage,mutants,goals`` stops on
  the die-area goal with ``this run measured no figure die_area_um2``, since
  CI builds no layout. That was seen in a CI run of commit 2043432, which has
  the same bench step, and commit 3f6c9b1 leaves the goals to the whole run.
- The run used 8 threads like every earlier flow run. Other thread counts
  place and route differently and were not repeated.
- The typical-only SRAM model stands in at every corner, so every figure on
  a macro path, the power and the drop are estimates.
- The placed functional setup slack, which the plan asks to be within 5% of
  the period before routing, is not measured by ``make signoff``. Its last
  figure is from commit b621a41 (runs/place-scan.rst).
