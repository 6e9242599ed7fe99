=================
Integration notes
=================

``bms`` is delivered as a hard block with one instance per core, in two
revisions. The base runs ``clk_l2`` at 1.0 GHz and ships in the first
stepping. The ECO revision runs it at 1.04 GHz (0.9615 ns) and differs from
the base only in the cells that the timing ECO swapped, so its outline, pins,
power grid and clock tree are those of the base. The parent sees a rectangle
of 439.56 x 268.11 um with signal pins on its edges, power on M8 and M9, and a
routing blockage on M1 to M7 over the whole block.

Figures that rest on the macro's Liberty view are estimates, because the
``fakeram7_2048x39`` model has a typical corner only and is used unchanged at
every corner. This covers the power of both revisions and every timing figure
of a path that starts or ends at a macro pin.

Every figure on this page outside the sections on releases 1.1 to 1.3
comes from the release run of release 1.0 (commit 4fc499f,
runs/release-4fc499f.rst): clock latencies from ``make check-clock-tree``,
power and drop from sign-off.

Views
=====

``make handoff`` writes the views of each revision from its own routed
database, the base into ``build/handoff/base`` and the ECO revision into
``build/handoff/eco``. ``make signoff`` builds both sets as part of the
release run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``bms.gds``
     - the routed block with fill, macros as the kit's abstracts
   * - ``bms.lef``
     - abstract with signal pins on their edges and layers, obstructions on M1
       to M7, and ``VDD`` and ``VSS`` pins on the M8 and M9 straps
   * - ``bms_slow.lib``, ``bms_fast.lib``
     - timing models at the slow (SS, 0.63 V, 100 C) and fast (FF) corners
       for max analysis, each written in a session with only its own corner
       loaded, without the block's driving cells and with zero source
       latency. From release 1.2 on they carry the block's own derates
   * - ``bms_slow_min.lib``, ``bms_fast_min.lib``
     - the same models for min analysis (release 1.2 on), with the earliest
       clock-to-output times and the derated hold checks
   * - ``bms.v``
     - the final Verilog netlist with the scan chains, without physical-only
       cells
   * - ``bms_slow.spef``, ``bms_fast.spef``
     - parasitics for each corner. The kit has one set of extraction rules, so
       both files carry the same resistances and capacitances
   * - ``bms_func.sdc``, ``bms_shift.sdc``
     - the constraints of each mode, written flat. The ECO revision's
       functional file has ``clk_l2`` at 961.5 ps and keeps 30 ps of setup
       uncertainty, as the sign-off limits require
   * - ``bms_scan.txt``
     - the scan description: for each chain its ports, clock and length, and
       its flops in shift order with the inversion after each

The views were read back once in fresh OpenROAD and KLayout sessions
(``make handoff-check``, runs/handoff-views.rst).

The timing models of release 1.2 carry the block's own OCV derates (5% on
cells and nets, 10% on the SRAM). ``write_timing_model`` times the block
with the derates of its constraints set aside, so ``views_corner.tcl``
replaces every setup and hold value and every clock-to-output table point
of the written model with the block's derated timing
(``scripts/timing_model_derate.tcl``). A Liberty arc holds one delay table,
so the latest arrivals stay in ``bms_<corner>.lib`` and the earliest go
into ``bms_<corner>_min.lib``. A parent reads them with ``read_liberty
-max`` and ``read_liberty -min`` and must exempt the ``bms`` cell from its
own cell derates, or the block's delays are derated twice.
``make handoff-check`` times the models in an empty top as a parent would
and compares the worst setup and hold requirement and the worst latest and
earliest clock-to-output of every port group (``ev``, ``rf``, ``inv``,
``pf``, ``reg``, and ``scan`` in shift mode) with the routed block's own
derated timing at both corners. It fails when any group or port differs by
more than 5 ps, and ``make handoff-check-arcs-fault`` must see it fail a
model written without the derates (runs/timing-models.rst). No input
reserve is needed with these models.

The models of releases 1.0 and 1.1 are one library per corner as
``write_timing_model`` writes it. Their input setup checks are up to
23.3 ps optimistic at the slow corner, and their single clock-to-output
table serves min analysis with the latest arrival. A parent that times
those releases keeps 25 ps of its input budgets in reserve.

The abstract also carries obstructions on the six threshold-voltage implant
layers, which come from the cells' own abstracts and do not block routing.

Pins
====

Pin positions are frozen from the base, so both revisions share this table.
Budgets are the share of the period that the specification leaves outside the
block (Statement of Work: Burbot-BMS, Technical Requirements). ``pf_stale`` is
an output of the prefill port that the interface document defines.

.. include:: pin_table.rst

Clocks
======

``clk_l2`` enters the west edge on M6 at mid-height and must arrive already
divided from the core clock. ``clk_reg`` runs at 100 MHz, asynchronous to
``clk_l2``. The parent balances the L2 data banks and the fetch unit against
the block's insertion delay below. The ECO froze the tree, and the two
revisions have the same latencies to 0.1 ps.

``rst_l2_n`` and ``rst_reg_n`` are asynchronous active-low inputs, each
synchronized inside the block, and each must stay low for at least two edges
of its own clock. A reset of one domain alone leaves the other running, as the
interface document states.

.. list-table:: Insertion delay from the clock pin (``make check-clock-tree``, extracted parasitics)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_l2``
     - slow
     - 7,213
     - 321.3
     - 290.6
     - 306.6
     - 30.7
   * - ``clk_l2``
     - fast
     - 7,213
     - 221.2
     - 190.7
     - 208.0
     - 30.5
   * - ``clk_reg``
     - slow
     - 140
     - 141.9
     - 125.3
     - 139.3
     - 16.7
   * - ``clk_reg``
     - fast
     - 140
     - 88.3
     - 80.1
     - 86.0
     - 8.2

The ``clk_l2`` sinks include the sixteen macro clock pins. The timing models
give the ``clk_l2`` tree as clock tree paths of 244.4 ps (min) and 284.8 ps
(max) at the slow corner and 166.3 ps and 200.8 ps at the fast corner, close
to the mean arrival rather than the latest sink. The specification
caps insertion at 350 ps and skew at 80 ps in both revisions. The figures come
from ``make check-clock-tree`` on the routed base of release 1.0.

Port timing
===========

Every port is registered at once inside the block. The port delays of the
block's own constraints are counted from the mean ``clk_l2`` arrival at the
block's registers (285.0 ps at the slow corner in sign-off), so the budgets
assume that the parent's registers at the other end of each port are clocked
at that latency. The timing models carry the block's internal share of each
port path, so the parent's timing of the pair needs no further figure from
this page.

.. list-table:: Budgets at the boundary
   :header-rows: 1
   :widths: 26 24 25 25

   * - Ports
     - Outside the block
     - Base, 1.0 ns
     - ECO, 0.9615 ns
   * - ``ev_``, ``rf_``, ``inv_``
     - 40% of the period
     - 400 ps
     - 384.6 ps
   * - ``pf_``
     - 50% of the period
     - 500 ps
     - 480.8 ps
   * - ``reg_``
     - 45% of the ``clk_reg`` period
     - 4.5 ns
     - 4.5 ns
   * - ``scan_``
     - 40% of the 10 ns shift period
     - 4.0 ns
     - 4.0 ns

Inputs are driven in sign-off by a ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF,
8 fF on the prefill port. Hold at every port is checked against a minimum
outside delay of zero.

Scan chains
===========

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Sign-off holds
``scan_en`` constant in both modes, 0 in ``func`` and 1 in ``shift``, so its
transitions are timed by the flow alone. The flow times it from ``clk_reg``
with 4.0 ns outside the block, as for the other scan ports, which leaves
6.0 ns inside to the flops of either clock. The sixteen
chains run from ``scan_in[k]`` to ``scan_out[k]`` on the east edge. Chains 0 to
14 hold the ``clk_l2`` flops and chain 15 the ``clk_reg`` flops, and no chain
mixes clocks, so none needs a lockup latch. ``bms_scan.txt`` gives each
chain's length and order. The order differs from release 1.0, because the
chains of release 1.1 are ordered by leaf clock net, so a pattern set or
chain description of release 1.0 does not apply to release 1.1. Each chain inverts once for every flop it passes,
because the ASAP7 scan flops have only an inverted output, and the file gives
the parity after each flop. A return from shift to functional mode needs a
reset of both domains.

Power
=====

.. list-table:: Power of the sustained workload and static IR drop (sign-off, typical corner)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base, 1.0 GHz
     - ECO, 1.04 GHz
   * - total power
     - 56.7 mW
     - 58.7 mW
   * - of which the macros
     - 48.0 mW
     - 49.7 mW
   * - static IR drop, worst rail
     - 4.77 mV (0.76% of 0.63 V)
     - 4.96 mV (0.79% of 0.63 V)

The workload writes one bank and reads another in every cycle. The sixteen
macro clocks are not gated, so every macro draws about 2.8 mW from its clock
alone, and each is topped up to the specification's 3 mW for the drop
analysis. The macro figures are estimates.

The drop is measured from feed points on M9 that stand for the core tile's
bump grid: each rail's bumps are 43.2 um apart across the block and 40 um
apart along it, with three points across a 16 um pad. The specification
shares each rail's 2% of 0.63 V (12.6 mV) between the block and the parent,
since the two drops add. The block takes 6.3 mV, so the parent keeps 6.3 mV
for its own grid and the bumps above the block's M9 straps. The drops of
releases 1.0 to 1.2 were taken with the power of the typical corner and are
given here as shares of 0.63 V.

Release 1.1
===========

Release 1.1 (commit 322e826) is for a later stepping. Its figures below come
from its release run (runs/release-322e826.rst). Seen from the parent it
differs from release 1.0 in three ways. Each bank's two macros are clocked
through a clock gate of their own, so the macros of idle banks draw only
leakage. The scan chains are ordered by leaf clock net, so the chain
description and any pattern set must come from release 1.1's own views. Its
power is judged by two figures from separate sign-off runs:

- the workload's own power, with no macro power added, over the workload's
  steady state of evictions to banks 0 to 3 and refills to banks 4 to 7. This
  is the figure for the parent's power budget, with goals of 30 mW for the
  base and 32 mW for the 1.04 GHz revision;
- the static IR drop in the specification's case, bounded by adding 2.87 mW
  to every macro so that none draws less than 3 mW, which also covers the
  initialization sweep. Its power figure counts the added macro power and is
  not a power budget.

.. list-table:: Release 1.1 power and static IR drop (sign-off, typical corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 1.0 GHz
     - ECO, 1.04 GHz
   * - workload power, steady state
     - 28.1 mW
     - 29.1 mW
   * - of which the macros
     - 13.0 mW
     - 13.4 mW
   * - static IR drop, specification's case
     - 4.81 mV (0.76% of 0.63 V)
     - 4.98 mV (0.79% of 0.63 V)

.. list-table:: Release 1.1 insertion delay from the clock pin (``make check-clock-tree``, extracted parasitics)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_l2``
     - slow
     - 7,213
     - 313.2
     - 279.6
     - 297.8
     - 33.6
   * - ``clk_l2``
     - fast
     - 7,213
     - 215.8
     - 182.4
     - 201.0
     - 33.4
   * - ``clk_reg``
     - slow
     - 140
     - 141.4
     - 126.5
     - 139.4
     - 14.9
   * - ``clk_reg``
     - fast
     - 140
     - 87.4
     - 80.7
     - 85.9
     - 6.7

The earliest ``clk_l2`` sinks are now macro clock pins behind their bank
gates. The port delays count from the mean ``clk_l2`` arrival at the
block's registers, 276.6 ps at the slow corner in sign-off (285.0 ps in
release 1.0). The timing models' ``ev_valid`` setup arc grew from 133.9 to
195.7 ps at the slow corner, because its worst path ends at a clock gate's
enable, and it leaves out the OCV derate by 23.3 ps, within the 25 ps
reserve asked for above.

The outline, pins, power grid, macro placement and port budgets are those of
release 1.0.

Release 1.2
===========

Release 1.2 (commit 0064e2b) replaces release 1.1 for the later stepping.
Seen from the parent it has the same outline, pins, grid, clock structure
and chain order rules as release 1.1, and its own netlist, chain
description and timing models. The models carry the block's derates and
come as a max and a min library per corner, as described under Views, so
the 25 ps input reserve does not apply to this release. Its figures below
come from the release run of commit 0064e2b (runs/release-0064e2b.rst).

.. list-table:: Release 1.2 power and static IR drop (sign-off, typical corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 1.0 GHz
     - ECO, 1.04 GHz
   * - workload power, steady state
     - 28.2 mW
     - 29.2 mW
   * - of which the macros
     - 13.0 mW
     - 13.4 mW
   * - static IR drop, specification's case
     - 4.59 mV (0.73% of 0.63 V)
     - 4.75 mV (0.75% of 0.63 V)

.. list-table:: Release 1.2 insertion delay from the clock pin (``make check-clock-tree``, extracted parasitics)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_l2``
     - slow
     - 7,213
     - 323.6
     - 288.9
     - 308.1
     - 34.6
   * - ``clk_l2``
     - fast
     - 7,213
     - 224.3
     - 192.2
     - 209.3
     - 32.2
   * - ``clk_reg``
     - slow
     - 140
     - 143.4
     - 126.1
     - 140.5
     - 17.3
   * - ``clk_reg``
     - fast
     - 140
     - 88.6
     - 80.5
     - 86.4
     - 8.1

The port delays count from the mean ``clk_l2`` arrival at the block's port
registers, 286.4 ps at the slow corner in sign-off. The hold slack inside
the block is at least +9.9 ps at the fast corner in both revisions.

Release 1.3
===========

Release 1.3 (commit 84bc6b0) replaces release 1.2 for the later stepping. Seen from the parent it has the outline, pins, grid, clock
structure, chain order rules and kinds of views of release 1.2, and its own
netlist, chain description and timing models. It differs at the ports in
one point. ``ev_ready``, ``inv_ready`` and ``rf_ready`` are low in the cycle
before the edge at which a ``clk_l2`` reset acts, so no transfer happens at
that edge, where releases 1.0 to 1.2 could take a transfer there and lose
it. The IR case is judged at the slow corner. Its figures below come from
the release run of commit 84bc6b0 (runs/release-84bc6b0.rst).

.. list-table:: Release 1.3 power and static IR drop (sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 1.0 GHz
     - ECO, 1.04 GHz
   * - workload power, steady state, typical corner
     - 28.2 mW
     - 29.2 mW
   * - of which the macros
     - 13.0 mW
     - 13.4 mW
   * - static IR drop at the workload's power, typical corner
     - 5.32 mV (0.84% of 0.63 V)
     - 5.51 mV (0.87% of 0.63 V)
   * - static IR drop, specification's case, slow corner
     - 5.28 mV (0.84% of 0.63 V)
     - 5.46 mV (0.87% of 0.63 V)

Both drops are within the block's share of 6.3 mV, which leaves the parent
6.3 mV of each rail.

.. list-table:: Release 1.3 insertion delay from the clock pin (``make check-clock-tree``, extracted parasitics)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_l2``
     - slow
     - 7,213
     - 319.6
     - 282.4
     - 301.1
     - 37.2
   * - ``clk_l2``
     - fast
     - 7,213
     - 217.3
     - 188.0
     - 203.6
     - 29.3
   * - ``clk_reg``
     - slow
     - 140
     - 140.1
     - 123.6
     - 137.4
     - 16.5
   * - ``clk_reg``
     - fast
     - 140
     - 86.9
     - 79.0
     - 84.7
     - 7.8

The port delays count from the mean ``clk_l2`` arrival at the block's port
registers, 279.7 ps at the slow corner in sign-off. The hold slack inside
the block is at least +6.7 ps at the fast corner in both revisions.

Outline and blockages
=====================

The die is 439.56 x 268.11 um (117,850 um2) and the core is inset by 1.08 um
on each side. The sixteen macros stand in one row across the middle. The LEF
abstract blocks M1 to M7 over the whole outline, so the parent routes no
signal across the block. M8 and M9 carry the block's power straps (1.6 um wide
on a 10.8 um pitch, ``VDD`` and ``VSS`` alternating), which the parent's grid
meets with its own M9 and bumps. The pins sit on the die edge, so the parent
leaves a routing channel along each edge that has pins.

The L2 controller ports are on the south edge, the prefill port on the north
edge, and the register port, both clocks and both resets on the west edge.
The scan ports are on the east edge. The parent should place the L2
controller below the block and the front end above it, because the port
budgets assume adjacent units.
