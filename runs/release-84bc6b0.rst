=============================
Release run of commit 84bc6b0
=============================

``make signoff`` ran in a clean clone of commit 84bc6b0 made beside the
working checkout, on 8 threads, with its build folder empty. It rebuilt the
release 1.3 base from the RTL to GDS, made the 1.04 GHz ECO on a copy of the
routed base, wrote, read back and compared the hand-off views of both
revisions, judged both with ``signoff run ... --release``, ran the
specification's IR case of each revision at the slow corner with its goals,
the placed timing check and every own check with its planted fault. It
started at 07:43 and ended at 09:40 (1 hour 57 minutes), and make exited
with 0. This commit is release 1.3.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - flow to GDS
     - done; routed repair added 26 hold buffers (hold +7.0 to +10.2 ps in
       its session) and moved three drivers from RVT to LVT for slew; final
       report ``clk_l2`` setup +21.55 ps, hold +9.21 ps at 1.0 GHz
     - 08:24
   * - ``make eco``
     - 32 threshold swaps and one cell sized up, 0.14% of 24,138 instances
       touched, SLVT 3.88%; 3 nets of the sized cell and 33 nets with cut
       wire ends routed again to 0 violations; setup +8.4 ps and hold
       +6.8 ps at 961.5 ps
     - 08:45
   * - ``make handoff-views``, ``make handoff-check``
     - MACRO, NETLIST (both modes), ARCS and GDS pass for both revisions;
       every port group of the models within 0.1 ps of the block's derated
       timing, every port within 0.2 ps
     -
   * - ``make handoff-check-fault``, ``make handoff-check-arcs-fault``
     - fail as they must (``ODB-0292`` on the truncated abstract; ``ARC
       differs by more than 5.0 ps: slow ev setup at ev_valid (group
       -23.7 ps, port 23.8 ps)`` on a model without the derates)
     -
   * - sign-off of the base, ``--release``
     - SIGNOFF PASS, 29 checks passed, record check passed, goal
       ``ir_drop_mv`` 5.32 mV (at most 6.0)
     - 09:15
   * - IR case of the base (``make ir-case-base``)
     - bench, placement, power, ir and goals pass: 5.28 mV (0.84% of
       0.63 V) at the slow corner, 72.2 mW with every macro at 3 mW or more
     - 09:21
   * - clock tree, SLVT share, four-state run, scan shift of 16 chains,
       placed timing
     - pass; ``clk_l2`` 319.6 / 217.3 ps insertion and 37.2 / 29.3 ps skew
       (slow / fast), SLVT 3.83%, placed setup +0.6 ps at 1.0 GHz (at least
       -50.0)
     -
   * - each own check on its planted fault
     - fails as it must (clock tree, SLVT share and touched count, four-state
       run, floorplan, scan shift, placed timing at 800 ps)
     -
   * - sign-off of the ECO revision, ``--release``
     - SIGNOFF PASS, 30 checks passed, record check passed, goal
       ``ir_drop_mv`` 5.51 mV (at most 6.3); the SLVT and touched check
       before it passes (3.88%)
     - 09:33
   * - IR case of the ECO revision (``make ir-case-eco``)
     - bench, placement, frozen, power, ir and goals pass: 5.46 mV (0.87% of
       0.63 V), 73.1 mW with every macro at 3 mW or more
     - 09:40

The verdict lines::

   SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the copied limits and the locked testbench,
with its new model, with the locked files. ``.ci/run`` with an empty HOME
passed in clean clones of 730fc91 and of 1b42268, whose build inputs are
those of 84bc6b0.

Before and after
================

The clean clone reproduced build G with its ECO at the 6 ps margin
(runs/build-1.3.rst): every stage's database checksum from synthesis to
fill and the routed netlists of both revisions are the same, and the
record check passed against the figures that build G's ``--record`` runs
wrote to runs/signoff.csv.

Worst slack of each mode and corner that sign-off times, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, setup
     - Base, hold
     - 1.04 GHz, setup
     - 1.04 GHz, hold
   * - func, SS
     - +15.4 (``rf_valid`` to ``u_read_request.request_gate.gate/ENA``)
     - +33.1
     - +8.4 (``u_predecode.pd_recordable[0]`` to ``u_compact.cmp_hi[6]``)
     - +23.9
   * - func, TT
     - +105.5
     - +18.8
     - +97.0
     - +12.6
   * - func, FF
     - +153.7
     - +9.9 (``u_read_select.rd_line_addr[20]``)
     - +140.1
     - +6.8 (scan link ``u_prefill_queue.ready`` to ``u_banks.hold_count[1]``)
   * - shift, SS
     - +4,266.4
     - +33.1
     - +4,269.3
     - +23.9
   * - shift, FF
     - +4,424.5
     - +9.9
     - +4,424.9
     - +6.8

.. list-table:: Release 1.3 against release 1.2 (runs/release-0064e2b.rst)
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.3 base
     - 1.2, 1.04 GHz
     - 1.3, 1.04 GHz
   * - readies in the cycle before a ``clk_l2`` reset acts
     - high
     - low
     - high
     - low
   * - setup slack (ps)
     - +20.7
     - +15.4
     - +5.8
     - +8.4
   * - hold slack (ps)
     - +10.0
     - +9.9
     - +9.9
     - +6.8
   * - instances, taps and fill left out
     - 24,273
     - 24,138
     - 24,273
     - 24,138
   * - ECO touched, SLVT share
     -
     -
     - 16 (0.07%), 4.60%
     - 33 (0.14%), 3.88%
   * - workload power (mW, estimate)
     - 28.2
     - 28.2
     - 29.2
     - 29.2
   * - IR case (mV, estimate)
     - 4.59, typical corner
     - 5.28, slow corner
     - 4.75, typical corner
     - 5.46, slow corner
   * - ``clk_l2`` insertion / skew, slow (ps)
     - 323.6 / 34.6
     - 319.6 / 37.2
     - frozen
     - frozen
   * - timing models against the derated block
     - within 0.1 ps a group
     - within 0.1 ps a group
     - within 0.1 ps a group
     - within 0.1 ps a group

Not checked
===========

- The run used 8 threads like every earlier flow run. Other thread counts
  place and route differently and were not repeated.
- The release run writes no hold-cell table; the counts (1,023 hold
  buffers, 386 on scan links) come from build G.
- ``make layer-fit`` was not run on this base.
