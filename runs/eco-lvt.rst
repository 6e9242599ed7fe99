===============================
Timing ECO to 1.04 GHz, closed
===============================

``make eco`` (commit c86d871) on a copy of the routed base of commit 2a4c189,
with ``clk_l2`` at 961.5 ps and the base's extracted parasitics at both
corners. Each row is a step of ``eco/timing_eco.tcl`` as its report prints it
(slack in ps at 961.5 ps; touched instances against the base's 28,890, taps
and fill left out; the SLVT share counts the clock tree).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow
     - Hold WNS, fast
     - Resized
     - Touched (share)
     - SLVT share
   * - base at 961.5 ps
     - +2.6
     - +5.4
     - 0
     - 0 (0.00%)
     - 3.62%
   * - RVT to LVT on the paths under the 5 ps margin
     - +11.1
     - +5.4
     - 14
     - 14 (0.05%)
     - 3.62%
   * - sizing, legalization, routing
     - +11.1
     - +5.4
     - 14
     - 14 (0.05%)
     - 3.62%

With the SLVT tree the base already meets 961.5 ps by 2.6 ps, so the ECO only
buys margin: one pass of fourteen RVT-to-LVT swaps on the worst fifty paths
takes setup to +11.1 ps, and no net is routed again. The final database,
extracted again and timed one mode a session by the flow, reads::

   func   slow  setup WNS     11.1  TNS       0.0   hold WNS     23.1
   func   fast  setup WNS    200.7  TNS       0.0   hold WNS      5.4
   shift  slow  setup WNS   4267.4  TNS       0.0   hold WNS     31.4
   shift  fast  setup WNS   4464.8  TNS       0.0   hold WNS     -0.3

The shift-mode hold figure of -0.3 ps is the flow's own timing of the input
``ev_set[5]`` into ``u_intake.entry_set[5]``, with the port delay counted from
a different reference register than sign-off's. Sign-off reads that path at
+8.9 ps and its worst shift hold at +5.4 ps. The cause, and the revised mode
timing that now prints sign-off's figures, are in runs/timer-compare.rst.

Two earlier attempts failed and led to this form. The release run of commit
b879ade stopped on an empty guide set after the resizer's two SLVT swaps
(runs/release-b879ade.rst). With detailed routing made conditional, the swaps
left five nets open: the incremental global route takes up the nets of every
cell that the resizer changes and drops their wires, although the twins' pin
shapes are the same (all 212 cells compared in the three LEF files). The
detailed route of those nets then stopped with DRT-1231 on an untouched
flop's scan input. The swaps now run before the incremental global route
starts and go to LVT, since the resizer's own swap picks SLVT whatever the
dont-use list says.

``make eco-signoff`` checks the touched count and the SLVT share
(``scripts/check_vt_share.tcl``: 14 instances touched, 0.05% of 28,890, within
3%; SLVT 3.62%, within 25%) and runs ``signoff run signoff/bms.toml -D
variant=eco``. Its first run failed power and IR drop, because the workload
still ran ``clk_l2`` at 1.0 ns; the configuration now passes the bench the
revision's period (``+period_ns=0.9615``). The second run (out folder
build/signoff/eco2, configuration of commit a5367b9, figures recorded in
runs/signoff.csv) gives::

   SIGNOFF PASS bms-eco: 29 passed; not applicable: antenna, rebuilt, levels,
   faults, record

with setup slack +11.1 ps and hold slack +5.4 ps at 961.5 ps, the frozen
macros, pins, grid and clock tree unchanged, 58.7 mW and a static drop of
0.71%. The clock-tree check on the ECO database gives the base's figures
(321.3 ps and 30.7 ps at the slow corner).
