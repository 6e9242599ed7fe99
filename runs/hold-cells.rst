=========================
Hold cells by endpoint
=========================

The routed base of the release run (commit 4fc499f, build of
runs/release-4fc499f.rst) holds 5,587 hold buffers (``hold<n>``,
all ``HB4xp67_ASAP7_75t_R``), about 19% of its cells. The plan expected about
3,000, on the SRAM inputs. ``make hold-cells`` (scripts/hold_cell_classes.tcl)
finds the endpoints that each hold cell serves, names its class, takes every
hold cell out of the database and times the worst fast-corner hold path
through the cell's loads again. That is the slack the cell's endpoints had
before repair. The session uses the flow's constraints (``scan_en`` free) and
the placement wire estimates with the tree's M7 clock wires, which is what the
repair after the tree saw. It ran once on the database after the tree
(4_cts.odb, 5,529 cells) and once on the routed one (6_final.odb). No cell
came in a series, and 18 serve endpoints of more than one class, counted
under the first class of this order: SRAM input, input port, scan link,
register to register.

Table
=====

Slack and clock arrivals are in ps at the fast corner. "Skew in the check" is
the capture clock's arrival less the launch clock's and the reconvergence
credit. For a port the launch is the arrival that its input delay counts
from, the mean ``clk_l2`` arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold cells
     - Share
     - After the tree / at global route
     - Endpoints
     - Slack before repair, worst / median
     - Of them at or above 0
     - Launch / capture clock, median
     - Reconvergence credit, median
     - Skew in the check, median
   * - scan link
     - 4,962
     - 88.8%
     - 4,913 / 49
     - 4,980
     - -8.3 / +4.4
     - 4,838
     - 184.1 / 212.8
     - 16.4
     - 12.3
   * - input port ``ev_line``
     - 512
     - 9.2%
     - 512 / 0
     - 3,072
     - -28.3 / -23.2
     - 0
     - 183.4 / 217.0
     - 0
     - 33.6
   * - input port ``reg_``
     - 70
     - 1.3%
     - 70 / 0
     - 73
     - -9.6 / -7.3
     - 1
     - 71.4 / 85.1
     - 0
     - 13.7
   * - register to register
     - 23
     - 0.4%
     - 19 / 4
     - 26
     - +1.7 / +8.0
     - 23
     - 182.6 / 214.1
     - 13.3
     - 17.4
   * - input port ``rf_``
     - 17
     - 0.3%
     - 14 / 3
     - 17
     - -25.1 / -24.4
     - 3
     - 183.4 / 216.3
     - 0
     - 32.9
   * - input port ``inv_``
     - 1
     - 0.0%
     - 1 / 0
     - 107
     - +7.6
     - 1
     - 183.4 / 210.6
     - 0
     - 27.2
   * - input port ``scan_en``
     - 1
     - 0.0%
     - 0 / 1
     - 7,378
     - +21.2
     - 1
     - 71.4 / 225.2
     - 0
     - 153.8
   * - SRAM write data
     - 1
     - 0.0%
     - 0 / 1
     - 8
     - +13.1
     - 1
     - 204.1 / 209.8
     - 13.3
     - -7.6
   * - total
     - 5,587
     - 100%
     - 5,529 / 58
     - 15,661
     -
     -
     -
     -
     -

The SRAM inputs need no hold cell. With every hold cell taken out, the
session prints for all 832 of them::

   [INFO FLW-0810] flow SRAM write data: 624 pins, 624 timed, hold slack worst 13.1 median 120.0 ps
   [INFO FLW-0810] flow SRAM address: 176 pins, 176 timed, hold slack worst 37.1 median 89.2 ps
   [INFO FLW-0810] flow SRAM write enable: 16 pins, 16 timed, hold slack worst 38.3 median 89.6 ps
   [INFO FLW-0810] flow SRAM chip enable: 16 pins, 16 timed, hold slack worst 45.7 median 89.0 ps

The record's wire from the south band to the bank channels and the macros'
place on the register tree give them enough delay, so the plan's estimate of
about 3,000 cells there did not come true.

Diagnosis
=========

Nine hold cells in ten sit on scan links, and almost none of those links
failed hold. 4,838 of the 4,962 scan-link cells had positive slack before
repair (median +4.4 ps) and were inserted only to lift it to the flow's hold
margin of 10 ps (``HOLD_SLACK_MARGIN`` in flow/config.mk). Every one of them
joins two flops on different clock nets. The chains are stitched by
location, and the same session counts their links::

   [INFO FLW-0813] scan links: 1386 within one clock net, 5935 across two, 537 clock nets at the flops

Neighbouring flops of the eviction buffer and the prefill queue belong to
different entries and so to different clock gates, and a link between two
gated branches sees their skew. Of the scan-link cells, 2,441 join two
flops of the intake and 1,946 two of the prefill queue, and all but 19 of
these join different entries. The median capture clock arrives 28.7 ps after
the median launch clock, and the reconvergence credit takes back only
16.4 ps, because the two clock paths part at the clock gates. A link within one clock net has no skew at
all. The next job therefore is to stitch each chain by clock net first and by
location within it, so that a chain crosses from one clock net to the next
once, not at most of its links. That should remove most of the 4,962 cells,
and it leaves the functional logic, the tree and the margin as they are.

The 512 cells on ``ev_line`` are one a port bit, each serving the bit's six
eviction buffer entries. The port's input delay counts from the mean
``clk_l2`` arrival, and the entry registers behind their clock gates are
clocked 33.6 ps later (median). They are the planned cost of the eviction
port's hold budget of zero outside the block. The ``rf_`` and ``reg_`` ports
are the same case with fewer bits.

The base built with the wider margins of runs/timer-compare.rst (30 ps of
hold, 20 ps of setup, 6 threads), which the flow used at commit ab384ec,
ends with 8,341 hold cells. The same analysis of its routed database puts
7,017 of them (84.1%) on scan links, 6,891 of which had met hold before
repair, and 1,105 in 904 series on ``ev_line``. The SRAM inputs again had
13.1 ps or more before repair, and three cells serve them only to reach the
30 ps margin.

Not checked
===========

- The slack before repair comes from placement estimates on the routed
  placement, with every hold cell taken out. It is the figure that the repair
  after the tree worked from, not an extracted one.
- Which links would stay across clock nets after stitching by clock net, and
  how many cells that saves, was not run.
- Shift mode and the functional mode were not analysed apart. The flow's
  constraints leave ``scan_en`` free, so they time both the functional and
  the scan paths at 1.0 ns.

Release 1.1 base
================

``make hold-cells`` on the routed base of the release 1.1 attempt (commit
c46d744, runs/release-c46d744.rst), whose chains are stitched again after
the tree by leaf clock net. The same analysis of the base of release 1.1
(release run of commit 322e826, runs/release-322e826.rst) gives the same
table, cell for cell. The scan links across leaf nets fell from 5,935
to 536 (6,785 links stay on one net), and the hold buffers from 5,587 to
1,274. The ``ev_line`` inputs now take the most: the median skew in their
checks rose from 33.6 to 49.5 ps, since the entry registers are clocked
later against the mean arrival that their input delay counts from.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Hold cells, release 1.0
     - Hold cells, release 1.1
     - After the tree / at global route, release 1.1
     - Slack before repair, worst / median, release 1.1 (ps)
     - Skew in the check, median, release 1.1 (ps)
   * - scan link
     - 4,962
     - 383
     - 376 / 7
     - -11.1 / +4.2
     - 12.7
   * - input port ``ev_line``
     - 512
     - 769
     - 509 / 260
     - -44.3 / -38.8
     - 49.5
   * - input port ``reg_``
     - 70
     - 70
     - 70 / 0
     - -9.6 / -7.8
     - 13.9
   * - input port ``rf_``
     - 17
     - 28
     - 28 / 0
     - -27.2 / -22.7
     - 33.5
   * - register to register
     - 23
     - 23
     - 18 / 5
     - -1.1 / +1.5
     - 27.0
   * - input port ``inv_``, ``scan_en``, SRAM write data
     - 3
     - 1
     - 0 / 1
     - +11.6 (``scan_en``)
     - 154.5 (``scan_en``)
   * - total
     - 5,587
     - 1,274
     - 1,001 / 273
     -
     -

The SRAM write-data pins needed no hold cell: their worst hold slack with
the hold cells taken out was +15.6 ps (median +130.3 ps) over 624 pins.

