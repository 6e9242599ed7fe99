===================
clk_l2 clock tree
===================

The specification limits the insertion delay of ``clk_l2`` to 350 ps and its
skew to 80 ps, over every flop and every SRAM clock pin, in both revisions.
Three tree structures were built on the placed database of commit b621a41,
and a fourth in the flow of commit 49006ed, each measured with ``scripts/check_clock_tree.tcl`` (latest and earliest late
arrival at every sink, slow corner with 5% derate). "Estimate" is the
placement estimate with the platform's clock wire of 51 ohm/um, "global route"
uses parasitics from a global route, "extracted" the routed database.

.. list-table::
   :header-rows: 1

   * - Structure
     - Estimate, slow (insertion / skew, ps)
     - Global route or extracted, slow
     - Global route or extracted, fast
     - Clock buffers
   * - stock tree builder, BUFx12/BUFx24, M5 clock wire, one buffer between
       the two SRAM clock pins of each bank, delay buffers on early leaves
       (the flow of commit e907574, routed)
     - 665 / 103
     - 503 / 91 (extracted)
     - 335 / 65 (extracted)
     - 406 and 64 inverters
   * - an H-tree in each band with 70 um repeaters, SRAM, gate and register
       taps, leaves by the tree builder (scratch script)
     - 721 / 70
     - not routed
     - not routed
     - not counted
   * - a spine from the west pin to channel 3, split down and up the channel,
       east and west spines in each band with BUFx12f at most 110 um apart, a
       tap at every channel, every clock gate an ICGx4 and cloned where its
       flops straddle the SRAM row, balancing at the taps (scratch script)
     - 560 / 139
     - 430 / 48 (global route)
     - 291 / 49 (global route)
     - 860, 41 gates

   * - the spine above with SLVT buffers and gates (BUFx16f, BUFx12f at
       most 150 um apart, ICGx4), non-leaf clock nets on M6 and M7, in the
       flow's clock-tree hook (commit 49006ed, routed)
     - 320 / not measured (the hook's own balancing estimate, M7 wire)
     - 317.6 / 31.7 (extracted; 345.8 / 38.4 at global route)
     - 221.6 / 39.8 (extracted)
     - 648 and 139 delay buffers, 41 gates

The first three structures miss the insertion limit at the slow corner. The
spine meets the skew limit once routed and the fast corner fully. The traces
show why the first three miss: a chain of LVT BUFx12f repeats at best 0.51
ps/um on M5 at the slow corner, and the bank 7 SRAM clock pins lie 499 um
(Manhattan) from the west pin, so the wire alone costs about 255 ps before
the last stage. The 23 clock gates add one level and a subtree of up to about
125 ps under each gate. The plan's estimate of about 310 ps did not count the
gate level.

A chain of buffers placed on the placed database and timed at the slow corner
gives the stage delay per micron for each cell, Vt and layer:

.. list-table::
   :header-rows: 1

   * - Repeater, span
     - M5 (ps/um)
     - M7 (ps/um)
   * - BUFx12f LVT, 140 um
     - 0.506
     - 0.389
   * - BUFx12f SLVT, 140 um
     - 0.440
     - 0.334
   * - BUFx16f SLVT, 165 um
     - 0.468
     - 0.347

SLVT cells and the lower resistance of M6 and M7 together take a third off
the wire delay, about 85 ps on the longest branch. The global router takes the
clock layer range only for nets that drive no register or macro clock pin, so
the leaves still route as signals from M2. The fourth structure is the third
with these two changes, and it meets both limits at both corners with 32 ps
of margin at the slow corner. The tree is about 3% of the cells, all SLVT; the
rest of the base stays LVT and RVT.

One further change was tried outside the flow on the placement of commit
49006ed and dropped: splitting every gate's registers into clones of at most
160 (32 clones instead of 18) made the gate taps slower and raised insertion
at global route from 336.3 to 343.7 ps.

Bank clock gates
================

Release 1.1 clocks each bank's two macros through a gate of its own. The
tree hook places the gate in the bank's pin channel, between the two macro
clock pins at 1.9 um above the bottom of the row, sizes it to
``ICGx4_ASAP7_75t_SL`` and hangs it on the channel's south tap directly, in
place of the tap buffer that drove the macro pins before. The balancing step
treats it like every other gate. On the routed base of the release 1.1
attempt (commit c46d744, runs/release-c46d744.rst) ``make check-clock-tree``
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 attempt
   * - ``clk_l2`` insertion, slow / fast (ps)
     - 321.3 / 221.2
     - 313.2 / 215.8
   * - ``clk_l2`` skew, slow / fast (ps)
     - 30.7 / 30.5
     - 33.6 / 33.4

Its table of bank gates stopped on a net load with a single value, which
commit 706ab00 mends. The release run of commit 322e826
(runs/release-322e826.rst) rebuilt the same base and gave the same
insertion and skew, and the table of all eight gates (``make
check-clock-tree``, extracted parasitics, without the OCV derate):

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

Each gate drives two macro clock pins of 25 fF and about 1.3 fF of wire,
more than the 46.08 fF that ``ICGx1`` may drive. The earliest ``clk_l2``
sink at the slow corner is a macro clock pin behind its gate (279.6 ps,
bank 6), the latest a register of the register file (313.2 ps).
