=======================================
Flow timing against sign-off timing
=======================================

The flow's own timing of the 1.04 GHz ECO database (commit c86d871 on the
base of 2a4c189, build/eco) read -0.3 ps of hold at the fast corner in shift
mode, where sign-off (``signoff run signoff/bms.toml -D variant=eco``,
configuration of commit a5367b9, out folder build/signoff/eco2) read +5.4 ps.
The two figures belong to different paths. Both tools were compared path by
path and endpoint by endpoint in OpenROAD 26Q2 sessions at commit db87865,
which use the same binary as sign-off. Each sign-off setting was changed in
turn from the flow's own setup. The base of 2a4c189 was compared stage by
stage against its sign-off run (commit 7880439, out folder
build/signoff/base6). All slacks are in ps. Setup is at the slow corner and
hold at the fast corner.

The path
========

The flow's -0.3 ps is not a scan link. It is the input ``ev_set[5]`` into
``u_intake.entry_set[5]``, whose input delay counts from the clock pin of a
register-file flop on the ``clk_l2_regs_tap_10`` leaf tree, while the capturing
flop hangs on ``clk_l2_regs_tap_0``. The flow's report
(build/flow/logs/asap7/bms/eco/6_9_timing_shift.log) reads::

   Startpoint: ev_set[5] (input port clocked by clk_l2)
   Endpoint: u_intake.entry_set[5]$_DFFE_PP_
      3.42  170.27 ^ u_reg_file.counter[0][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  170.27 v input external delay
      0.02  228.79 v u_intake.entry_set[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      2.26  215.72 ^ u_intake.entry_set[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  223.72   clock uncertainty
      0.00  223.72   clock reconvergence pessimism
      5.34  229.06   library hold time
             -0.27   slack (VIOLATED)

Sign-off reads +8.9 ps on the same path, from another reference register
(timing/shift/FF/effective.sdc and sta.tsv in build/signoff/eco2)::

   set_input_delay 0.000000 -clock [get_clocks {clk_l2}] -min -add_delay
      -reference_pin [get_pins {u_intake.g_entry[2].line[416]$_DFF_P_/CLK}] [get_ports {ev_set[5]}]
   slack  min  hold  0  0.008897  u_intake.entry_set[5]$_DFFE_PP_/D  ev_set[5]

and a session set up as sign-off's prints::

      3.81  179.44 ^ u_intake.g_entry[2].line[416]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  179.44 v input external delay
      0.02  237.95 v u_intake.entry_set[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      2.26  215.72 ^ u_intake.entry_set[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  223.72   clock uncertainty
      0.00  223.72   clock reconvergence pessimism
      5.34  229.06   library hold time
              8.90   slack (MET)

Sign-off's +5.4 ps is the scan link from ``u_compact.cmp_lo[4]`` to
``u_intake.g_entry[5].line[294]``, both behind clock gates
(timing/shift/FF/hold.rpt)::

      0.0198    0.1393 ^ u_compact.u_cmp_gate.gate/GCLK (ICGx4_ASAP7_75t_SL)
      0.0003    0.2161 v u_intake.g_entry[5].line[294]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
               -0.0185    0.2042   clock reconvergence pessimism
                0.0054   slack (MET)

The flow's shift-mode session does not time that link at all
(``report_checks -to`` on its SI pin gives "No paths found").

Differences by cause
====================

The data path, the capture clock, the uncertainty and the hold time of the
``ev_set[5]`` path are the same in both tools. The whole 9.2 ps lies in the
clock arrival of the register that the port budget counts from.
``at_mean_arrival`` takes the register nearest the mean clock arrival at
every corner loaded, and the flow's session chose differently for three
reasons, each of which sign-off avoids.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow (eco/mode_timing.tcl as it was)
     - Sign-off
     - On this path
   * - parasitics
     - one SPEF from the platform's RCX rules, read into both corners
     - the same rules and via resistances, one extraction copied to SS, TT
       and FF. It equals build/eco/6_final.spef but for the date line.
     - 0
   * - Liberty
     - LVT, RVT and SLVT of each corner, the macro's typical view at both,
       both corners in one session
     - the same files, one corner a session. Its SEQ copies drop the
       ``when`` of the first falling CLK to GCLK arc of the ten ICG cells.
     - through the reference register
   * - derates
     - 5% early and late on cells and nets, clock and data alike, 10% on
       the macro (constraints/boundary.sdc)
     - the same lines
     - 0
   * - clock propagation, CRPR
     - propagated, OCV, CRPR on (same pin)
     - the same
     - 0 (no CRPR on a port path)
   * - uncertainty
     - 8 ps hold
     - 8 ps hold
     - 0
   * - case analysis
     - ``scan_en`` 1
     - ``scan_en`` 1
     - 0 directly
   * - port delay reference
     - ``u_reg_file.counter[0][10]``, 170.27 ps early at FF
     - ``u_intake.g_entry[2].line[416]``, 179.44 ps
     - +9.17

The reference register is a discrete choice, so the steps depend on their
order. From the flow's setup, one setting at a time:

.. list-table::
   :header-rows: 1

   * - Setting
     - Reference register
     - Arrival
     - Slack
     - Step
   * - flow's session as it was
     - ``u_reg_file.counter[0][10]``
     - 170.27
     - -0.27
     -
   * - SPEF read before the constraints
     - ``u_reg_file.counter[0][123]``
     - 172.59
     - +2.05
     - +2.32
   * - one corner a session
     - ``u_reg_file.counter[0][167]``
     - 173.60
     - +3.06
     - +1.01
   * - clock gates keep their rising arc
     - ``u_intake.g_entry[2].line[416]``
     - 179.44
     - +8.90
     - +5.84

Taken the other way round, the clock-gate arc alone gives +10.62 (+10.89),
the SPEF order then +9.22 (-1.40) and one corner +8.90 (-0.32). With only
the clock gates mended, the flow would read this port path 1.7 ps kinder
than sign-off.

The clock-gate arc is the cause that matters most. The ICG cells of the kit
time the rising GCLK by an arc without a condition and the falling GCLK by
two arcs with the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``.
OpenSTA disables an unconditional arc as soon as a conditional arc between
the same pins evaluates true. With ``scan_en`` high, SE is 1 at every gate,
the rising arc drops out, and 6,619 of the 7,353 registers get no rising
clock. The flow's shift-mode session therefore timed 2,275 of the 15,855
hold endpoints and 2,279 of the 15,923 setup endpoints that sign-off times,
leaving out four of sign-off's five worst hold endpoints. Functional mode and the
flow constraints, in which SE is 0 or free, are not affected. Sign-off's
Liberty copies remove the first condition, and leaving the gates' SE
unknown (``set_logic_dc``) gives exactly the same timing.

One cause is not on this path. The fast RVT library of the kit (a later
release than the slow one) gives XOR2 and XNOR2 a non-unate arc set that the
slow library lacks (warning STA-1111). In a session that loads both corners
the fast corner keeps only the arcs that the slow view has. On ``_27775_``
(XNOR2x2_ASAP7_75t_R) the missing arc is 30.65 ps against 34.56 ps for the
kept one. At the base's final database this reads 44 hold endpoints up to
5.81 ps kinder than sign-off, none of them with less than 57 ps of slack.

Direction across stages
=======================

Each stage database of the base of 2a4c189 was timed as the flow times it
at that stage (its written SDC, both corners, and the stage's parasitics:
placement estimates with ideal clocks, placement estimates with the M7 clock
wires after the tree, global-route estimates, then the extracted SPEF). The
sessions reproduce the flow's logged figures (placement -360.0, after the
tree -358.5 and +9.4, global route +0.7 and +10.0, final +13.2). Each
endpoint was compared with sign-off's worst of its two modes. "Kinder" means
more slack in the flow than in sign-off on the same endpoint.

.. list-table:: Setup, slow corner (15,923 endpoints)
   :header-rows: 1

   * - Stage
     - Flow WNS
     - Kinder endpoints
     - Most kindness
     - Kinder where sign-off reads under 100 ps
   * - placement
     - -360.0
     - 13,749
     - 198.4
     - 74, up to 82.6
   * - after the tree
     - -358.5
     - 5,335
     - 60.0
     - 48, up to 50.4
   * - global route
     - +0.7
     - 681
     - 26.6
     - 20, up to 18.5
   * - final, as it was
     - +13.2
     - 310 output ports
     - 8.3
     - 0
   * - final, revised
     - +21.5
     - 0
     - 0
     - 0

.. list-table:: Hold, fast corner (15,855 endpoints)
   :header-rows: 1

   * - Stage
     - Flow WNS
     - Kinder endpoints
     - Most kindness
     - Kinder where sign-off reads under 30 ps
   * - placement (no hold repair yet)
     - -1.0
     - 6,776
     - 605.0
     - 3,288, up to 75.4
   * - after the tree
     - +9.4
     - 9,421
     - 606.7
     - 3,991, up to 49.7
   * - global route
     - +10.0
     - 11,451
     - 119.4
     - 3,989, up to 26.0
   * - final, as it was
     - +5.4 (-5.5 on SE pins)
     - 3,370
     - 5.8
     - 2,376, up to 4.0
   * - final, revised
     - +5.4 (-5.4 on SE pins)
     - 0
     - 0
     - 0

Sign-off's five worst hold endpoints, as each stage reads them:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement
     - Tree
     - Global route
     - Final
     - Sign-off
   * - ``u_intake.g_entry[5].line[294]`` SI
     - 25.94
     - 15.40
     - 11.62
     - 5.39
     - 5.39
   * - ``u_intake.g_entry[0].line[418]`` SI
     - 18.11
     - 10.12
     - 10.94
     - 6.70
     - 6.70
   * - ``u_banks.g_bank[3].u_high.u_macro`` ``wd_in[33]``
     - 39.79
     - 36.45
     - 29.54
     - 6.86
     - 6.86
   * - ``u_intake.g_entry[0].line[94]`` SI
     - 18.64
     - 10.18
     - 10.38
     - 7.04
     - 7.04
   * - ``u_intake.g_entry[0].line[494]`` SI
     - 17.21
     - 10.01
     - 10.57
     - 7.16
     - 7.16

The five worst setup endpoints (``clock_gate_clone_9``, ``_10``, ``_14`` and
``_8`` ENA and ``u_prefill_queue.queue_count[0]`` D, all from ``pf_ready``)
read 21.48 to 30.49 in sign-off. The flow reads them lower at every stage
from the tree on, for example 16.20, 5.69 and 13.22 for the first.

The estimated stages are kinder near both limits. Global route, the last
repair, aims at 10 ps of hold and reads sign-off's worst endpoint at 11.62,
so the margin is what kept sign-off at +5.4. On that endpoint the
estimated clock tree arrives about 21 ps later at both flops, and the check
gains 6.2 ps. The
final report as it was read the extracted layout in one session with both
corners and with the port references chosen when the tree was built, which
left the port paths up to 4.0 ps kinder than sign-off.

The ECO's mode timing, per endpoint against build/signoff/eco2:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - As it was
     - Revised
   * - func setup
     - 3,311 kinder, up to 0.4
     - equal
   * - func hold
     - 3,304 kinder, up to 5.8 (up to 1.7 under 30 ps)
     - equal
   * - shift setup
     - 13,644 of 15,923 untimed, 281 kinder
     - equal
   * - shift hold
     - 13,580 of 15,855 untimed, 649 kinder up to 166.5
     - equal

"Equal" holds for every endpoint at both corners within 0.005 ps. The
revised script, run through the flow's ``run`` target on build/eco, prints::

   func   slow  setup WNS     11.1  TNS       0.0   hold WNS     23.1  TNS       0.0
   func   fast  setup WNS    201.9  TNS       0.0   hold WNS      5.4  TNS       0.0
   shift  slow  setup WNS   4266.1  TNS       0.0   hold WNS     23.1  TNS       0.0
   shift  fast  setup WNS   4451.1  TNS       0.0   hold WNS      5.4  TNS       0.0

against the earlier shift lines of 4267.4 / 31.4 and 4464.8 / -0.3. These are
sign-off's figures for both modes and corners.

Conclusion
==========

The flow is kinder than sign-off in places, so the disagreement is not a
harmless margin. ``eco/mode_timing.tcl`` and ``flow/scripts/final_timing.tcl``
now time each corner in a session of its own with only its Liberty, and read
the SPEF before and after the constraints. The mode timing also leaves the
clock gates' SE unknown. The final report reads the flow constraints again
at the stage's own clock period and uncertainty, with the ``scan_en``
multicycle of the post-tree hook. Both then match sign-off on every endpoint
that sign-off times, for both revisions. The final report also keeps the
flow-only hold check from ``scan_en`` into the SE pins (-5.4 ps), which
sign-off does not make because ``scan_en`` is constant in both of its modes.

The estimated stages cannot be made exact. The smallest change that covers
what the global-route repair sees near the limits is a pair of margins in
flow/config.mk, applied by the repair at placement, after the tree and at
global route, and by the ``scan_en`` delay chain::

   export HOLD_SLACK_MARGIN = 30
   export SETUP_SLACK_MARGIN = 20

in place of ``export HOLD_SLACK_MARGIN = 10``. The tree stage would still
read up to 20 ps of hold and 30 ps of setup kinder than sign-off beyond these
margins, which the global-route repair then takes up. The margins were built
and then taken out again (below), so the flow keeps the 10 ps
of hold margin. Its estimated stages stay kinder than sign-off near the
limits, and what they leave is seen first by the final report, which now
times as sign-off does. On release 1.0 that left +5.4 ps of hold and
+21.5 ps of setup.

The ECO's repair session (``eco/timing_eco.tcl``) reads its constraints
before the base SPEF, at both corners, and reads hold up to 1.7 ps and setup
up to 0.4 ps kinder than sign-off near the limits, within its 5 ps margins.
Moving its ``foreach corner {slow fast} { read_spef ... }`` ahead of
``read_sdc constraints/bms_func.sdc``, and reading the SPEF again after the
constraints, would remove the part due to the reference registers. It was
left as it is, and its result is timed by the revised mode timing.

Margins
=======

The base was built with these margins from the RTL of commit 4fc499f on 6
threads (``make final FLOW_CORES=6 HOLD_SLACK_MARGIN=30
SETUP_SLACK_MARGIN=20``), and its final database was timed by the revised
final report and by ``eco/mode_timing.tcl`` in both modes, which equal
sign-off on every endpoint. The margin of 10 ps is the release run of commit
4fc499f (runs/release-4fc499f.rst, 8 threads). Slack in ps, setup at the slow
corner and 1.0 GHz, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold margin 10 ps
     - Margins 30 / 20 ps
   * - hold cells after the tree
     - 5,529
     - 8,148 (RSZ-0064: not every endpoint reached 30 ps)
   * - global route: setup WNS after repair, hold cells added
     - +0.7, 58
     - +14.5 (RSZ-0062, ``scan_out[0]``), 193
   * - final setup WNS, ``clk_l2``
     - +21.5
     - +35.5
   * - final hold WNS, both modes
     - +5.4
     - +15.3
   * - final hold on the SE pins (flow constraints only)
     - -5.4
     - +9.7
   * - cells without taps and fill
     - 28,874
     - 31,636
   * - standard-cell area (um2)
     - 5,126.7
     - 5,405.5

The mode timing of the build with margins prints::

   func   fast  setup WNS    206.4  TNS       0.0   hold WNS     15.3  TNS       0.0
   shift  fast  setup WNS   4454.5  TNS       0.0   hold WNS     15.3  TNS       0.0

(its functional setup line is at the ECO's 961.5 ps, which the script sets
for that mode). The margins buy 9.9 ps of hold and 14.0 ps of setup at
sign-off for 2,762 more cells. The same class analysis of this build puts
7,017 of its 8,341 hold cells on scan links, 6,891 of which met hold before
repair (runs/hold-cells.rst).

The margins went into the flow at commit ab384ec. Its clean build at 8
threads (runs/build-ab384ec.rst) reproduced the figures above, and sign-off
failed it on one slew pin::

   fail slew/func/SS: 1 pins over; worst _22422_/B1 0.3241 ns (at most 0.32)

This is the pin that the routed-layout slew repair mends on release 1.0,
where ``place6781`` drives the read select of bank 7. With the margins the
routed wire is longer, the pin reads 358.0 ps before the repair against
347.9 ps in release 1.0, and one step from RVT to LVT no longer brings it
under the limit. The margins were taken out again at commit 7460ea2. They
can return once the slew repair checks its own result and the hold buffers on
the scan links are gone, which is the next job (runs/hold-cells.rst).

Not checked
===========

- The margins were run at 6 threads from the RTL of commit 4fc499f and
  again at 8 threads in the clean build of commit ab384ec. Both gave the same
  hold cells, global-route and final slack and cell count.
- The global-route stage was timed on 5_1_grt.odb as stored, which differs
  from the final netlist by one RVT-to-LVT swap and the detailed routes.
- The typical corner, which only sign-off times, and the pulse-width, period,
  slew and capacitance checks were not compared.
- build/eco/eco_report.txt and runs/eco-lvt.rst keep the earlier figures and
  the description of the -0.3 ps path as a scan link.

The revised final report has since run inside the final report stage of the
release run of commit 4fc499f, where it printed ``clk_l2 21.48`` for setup,
sign-off's figure. The flow's ``run`` target passes a failing child session on
to make, because OpenROAD-flow-scripts runs its recipes with ``-o pipefail``.
The hand-off's timing models are written from the functional constraints
only, so no shift-mode model can lose the gated registers.
