=============================
Release run of commit 322e826
=============================

``make signoff`` ran in a clean clone of commit 322e826 made beside the
working checkout, on 8 threads, with its build folder empty. It rebuilt the
release 1.1 base from the RTL to GDS, made the 1.04 GHz ECO on a copy of the
routed base, wrote and read back the hand-off views of both revisions,
judged both with ``signoff run ... --release``, ran the specification's IR
case of each revision and every own check with its planted fault. It
started at 03:35 and ended at 07:11 (3 hours 36 minutes), and make exited with 0.
This commit is release 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Finished
   * - flow to GDS
     - done; final report ``clk_l2`` worst slack +18.65 ps at 1.0 GHz
     - 04:50
   * - ``make eco``
     - 44 threshold swaps (one more taken back for hold), 0.18% of 24,407
       instances touched, SLVT 4.74%, no net routed again; setup +1.0 ps and
       hold +2.8 ps at 961.5 ps
     - 05:19
   * - ``make handoff-views``, both revisions
     - done
     - 05:32
   * - ``make handoff-check``
     - MACRO, NETLIST (both modes), arcs and GDS pass for both revisions
     -
   * - ``make handoff-check-fault``
     - fails on the truncated abstract as it must (``ODB-0292``)
     -
   * - sign-off of the base, ``--release``
     - SIGNOFF PASS, 29 checks passed
     - 06:03
   * - IR case of the base (``make ir-case-base``)
     - power and ir pass: 0.69% (4.81 mV), 74.0 mW with every macro at 3 mW
       or more
     - 06:13
   * - clock tree, SLVT share, four-state run, scan shift of 16 chains
     - pass
     -
   * - each own check on its planted fault
     - fails as it must (clock tree, SLVT share, four-state run, floorplan,
       scan shift)
     -
   * - sign-off of the ECO revision, ``--release``
     - SIGNOFF PASS, 30 checks passed; the SLVT and touched check before it
       passes (4.74%, 44 of 24,407)
     - 06:53
   * - IR case of the ECO revision (``make ir-case-eco``)
     - power and ir pass: 0.71% (4.98 mV), 75.0 mW with every macro at 3 mW
       or more
     - 07:10

The verdict lines::

   SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the copied limits and the locked testbench with
the locked files (``0 of 3 locked files are missing or changed``), since the
clone stood beside the folder that holds them. The ``record`` check compared
each run's figures with runs/signoff.csv and passed. ``.ci/run`` with an
empty HOME passed in a second clean clone of 322e826, run beside this one
(15 minutes).

Before and after
================

The clean clone reproduced the working builds figure for figure: the base of
build D (runs/build-a702faf.rst, placement of the attempt c46d744, flow of
a702faf) and its ECO (runs/eco-1.1.rst). The placed database, the routed
netlist and the final report of the base are identical to build D's, the
ECO's netlist to the working ECO's, and the 97 figures of the base's sign-off
report equal those of the ``--record`` run of build D but for the bench's
run time. runs/signoff.csv comes from those ``--record`` runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, base
     - Release 1.1, base
     - Release 1.0, 1.04 GHz
     - Release 1.1, 1.04 GHz
   * - setup slack, slow corner (ps)
     - +21.5
     - +10.3
     - +11.1
     - +1.0
   * - hold slack, fast corner (ps)
     - +5.4
     - +2.8
     - +5.4
     - +2.8
   * - cells after routing (sign-off)
     - 28,874
     - 24,391
     - 28,874
     - 24,391
   * - hold buffers (on scan links)
     - 5,587 (4,962)
     - 1,274 (383)
     - 5,587 (4,962)
     - 1,274 (383)
   * - cell area (um2)
     - 5,126.7
     - 4,681.9
     - 5,126.7
     - 4,681.9
   * - wire length (um)
     - 307,170
     - 310,592
     - 307,170
     - 310,592
   * - workload power, steady state (mW)
     - 61.0
     - 28.1
     - 63.3
     - 29.1
   * - static IR drop, specification's case
     - 0.68%
     - 0.69%
     - 0.71%
     - 0.71%
   * - ``clk_l2`` insertion, slow / fast (ps)
     - 321.3 / 221.2
     - 313.2 / 215.8
     - tree frozen
     - tree frozen
   * - ``clk_l2`` skew, slow / fast (ps)
     - 30.7 / 30.5
     - 33.6 / 33.4
     - tree frozen
     - tree frozen
   * - SLVT share
     - 3.62%
     - 4.65%
     - 3.62%
     - 4.74%
   * - instances touched by the ECO
     -
     -
     - 14 (0.05%)
     - 44 (0.18%)

Release 1.0's workload power is its steady-state figure, measured again
over the same window on the databases of its release run
(runs/build-a702faf.rst). Its release run reported 56.7 and 58.7 mW over
the whole workload run.

Bank clock gates
================

``make check-clock-tree`` on the routed base, with the sixteen macro clock
pins among the 7,213 ``clk_l2`` sinks:

.. list-table::
   :header-rows: 1

   * - Bank gate
     - Cell
     - Load (fF)
     - Enable setup, slow (ps)
     - Enable hold, fast (ps)
   * - bank 0
     - ``ICGx4_ASAP7_75t_SL``
     - 51.3
     - +198.2
     - +197.2
   * - bank 1
     - ``ICGx4_ASAP7_75t_SL``
     - 51.2
     - +100.8
     - +177.6
   * - bank 2
     - ``ICGx4_ASAP7_75t_SL``
     - 51.4
     - +165.2
     - +194.5
   * - bank 3
     - ``ICGx4_ASAP7_75t_SL``
     - 51.4
     - +102.7
     - +154.8
   * - bank 4
     - ``ICGx4_ASAP7_75t_SL``
     - 51.4
     - +231.8
     - +213.0
   * - bank 5
     - ``ICGx4_ASAP7_75t_SL``
     - 51.2
     - +216.4
     - +207.8
   * - bank 6
     - ``ICGx4_ASAP7_75t_SL``
     - 51.4
     - +166.1
     - +247.3
   * - bank 7
     - ``ICGx4_ASAP7_75t_SL``
     - 51.3
     - +134.9
     - +242.3

The earliest ``clk_l2`` sink is a macro clock pin behind its bank gate
(279.6 ps slow, bank 6), the latest a register of the register file
(313.2 ps).

Hand-off views
==============

The timing models' arcs read back as follows (ps, base; the ECO's differ by
0.1 ps at most)::

   ARC slow   ev_valid setup        195.7    219.0    195.7
   ARC slow   clk_l2 to pf_valid    491.1    488.5    465.3
   ARC fast   ev_valid setup         69.9     83.8     69.9
   ARC fast   clk_l2 to pf_valid    290.2    293.5    279.5

The columns are the model, a fresh timing of the layout with the derate,
and the same without it. The ``ev_valid`` setup arc leaves out the 5% OCV
derate, as in release 1.0, and is 23.3 ps optimistic at the slow corner
(21.8 ps in release 1.0), within the 25 ps of input budget that the
integration notes ask the parent to keep. It is 195.7 ps against release
1.0's 133.9 ps, because its worst path now ends at the enable of a clock
gate (``clock_gate_clone_1``) through five buffers, and that gate's clock
arrives 150 ps after the pin, about 150 ps before the registers'. The path
has 781 ps of slack in the session that writes the models.

Not checked
===========

- The run used 8 threads like every earlier flow run. Other thread counts
  place and route differently and were not repeated.
- runs/signoff.csv was written by ``--record`` runs of the working builds
  (build D and its ECO), whose inputs equal this commit's and which this run
  reproduced figure for figure, not by ``make signoff-record`` on this run's
  databases.
- The placed functional setup slack is not part of this commit's ``make
  signoff``. ``make check-placed-timing`` (commit f616fd5) read the
  placement of this run afterwards: +24.7 ps at 1.0 ns, ideal clocks, with
  the scan links set aside.
- The typical-only SRAM model stands in at every corner, so every figure on
  a macro path, the power and the drop are estimates.
