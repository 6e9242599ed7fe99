====
Runs
====

Each row is one run of the flow or of sign-off on a committed state of the
repository. A run that decided something has a record of its own in this
folder. Slack is at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast
corner (FF) in ps, and area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place, no scan
     - c643df0
     - detailed placement
     - -275.2
     - -20,391
     - not run
     - not run
     - not run
     - 3,580 (synthesis)
     - place-counters.rst
   * - place, no scan
     - 6dffc34
     - detailed placement
     - +6.4
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 3,580 (synthesis)
     - place-counters.rst
   * - place, scan
     - b621a41
     - detailed placement
     - -378.8 (functional -25.7)
     - -252,696 (functional -286)
     - not run
     - not run
     - not run
     - 4,703
     - place-scan.rst
   * - base, routed
     - e907574
     - GDS, sign-off
     - -0.4 (sign-off, func)
     - -0.4
     - -33.1
     - 0
     - 0 (router and deck)
     - 5,185
     - route-base.rst
   * - base, routed, SLVT clock spine
     - 49006ed
     - GDS, sign-off
     - +20.2 (sign-off, func)
     - 0
     - +0.9
     - 0
     - 0 (router and deck)
     - 5,097
     - route-spine.rst
   * - release, ``make signoff`` in a clean clone
     - b879ade
     - GDS, sign-off, own checks; the ECO stopped
     - +21.5 (sign-off, func)
     - 0
     - +5.4
     - 0
     - 0 (router and deck)
     - 5,127
     - release-b879ade.rst
   * - base, slew repair on the routed layout
     - 2a4c189
     - GDS, SIGNOFF PASS
     - +21.5 (sign-off, func)
     - 0
     - +5.4
     - 0
     - 0 (router and deck)
     - 5,127
     - release-b879ade.rst
   * - 1.04 GHz ECO on the base of 2a4c189
     - c86d871
     - GDS, SIGNOFF PASS of the ECO revision
     - +11.1 (sign-off, func, 961.5 ps)
     - 0
     - +5.4
     - 0
     - 0 (router and deck)
     - 5,127
     - eco-lvt.rst
   * - release 1.0, ``make signoff`` in a clean clone, both revisions
     - 4fc499f
     - GDS of both revisions, SIGNOFF PASS of both with ``--release``, own checks
     - +21.5 (base), +11.1 (ECO, 961.5 ps)
     - 0
     - +5.4
     - 0
     - 0 (router and deck)
     - 5,127
     - release-4fc499f.rst, hold-cells.rst
   * - base, repair margins of 30 ps hold and 20 ps setup, 6 threads
     - 4fc499f with the margins on the command line
     - GDS, flow timing as sign-off times it (sign-off not run)
     - +35.5
     - 0
     - +15.3
     - 0
     - 0 (router; deck not run)
     - 5,406
     - timer-compare.rst
   * - base and ECO with the margins, clean clone (not a release run)
     - ab384ec
     - GDS of both revisions; sign-off of the base fails electrical
     - +35.5 (sign-off, func)
     - 0
     - +15.3
     - 0
     - 0 (router and deck)
     - 5,406
     - build-ab384ec.rst
   * - base with bank clock gates and the restitch (build A)
     - c3bdf51
     - detailed routing, stopped
     - -118.7 (flow, global route, ``scan_out[0]``)
     - not read
     - +10.0 (flow estimate)
     - 0
     - not run
     - not read
     - bank-gates.rst
   * - base from build A's placement (build B)
     - a1a2f85
     - GDS; sign-off of slack, power, electrical only
     - -74.9 (sign-off, ``scan_out[8]``), -4.1 (sign-off, func, internal)
     - not read
     - -2.6 (sign-off, ``scan_in[4]``)
     - 0
     - not run
     - 4,673
     - bank-gates.rst
   * - clean clone (not a release run)
     - e9c6621
     - global route, stopped by the hook before it
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - bank-gates.rst
   * - base to global route, 4 threads (build C)
     - bc645c3
     - global route
     - -70.6 (flow, ``scan_out[7]``)
     - -70.6
     - +10.0 (flow estimate)
     - 0
     - not run
     - not read
     - bank-gates.rst
   * - release 1.1 attempt, ``make signoff`` in a clean clone
     - c46d744
     - GDS of the base; ECO stopped (DRT-1231); sign-off of the base fails
     - -3.06 (sign-off, func)
     - -3.06
     - +2.77
     - 0
     - 0 (router and deck)
     - 4,682
     - release-c46d744.rst, hold-cells.rst, clock-tree.rst
   * - 1.04 GHz ECO with threshold swaps alone, on the c46d744 base
     - 706ab00
     - ECO database, its own timing (sign-off not run)
     - +12.2 (ECO session, 961.5 ps)
     - 0
     - +2.8
     - not run
     - not run
     - not read
     - release-c46d744.rst
   * - release 1.1 base after the fixes, from the attempt's placement (build D)
     - a702faf
     - GDS, SIGNOFF PASS of the base (``--record``), own checks, IR case
     - +10.3 (sign-off, func)
     - 0
     - +2.8
     - 0
     - 0 (router and deck)
     - 4,682
     - build-a702faf.rst
   * - 1.04 GHz ECO on build D, three times
     - 706ab00 and its successors
     - ECO stopped in detailed routing (DRT-1231)
     - -2.2 (ECO session, 961.5 ps, before sizing)
     - not read
     - +2.8
     - not run
     - not run
     - not read
     - build-a702faf.rst
   * - 1.04 GHz ECO on build D, capturing registers swapped too
     - 322e826
     - GDS of the revision, sign-off with ``--record``: every check passes but
       the two pending rows that it makes stale
     - +1.0 (sign-off, func, 961.5 ps)
     - 0
     - +2.8
     - not routed again
     - 0 (deck)
     - 4,682
     - eco-1.1.rst
   * - release 1.1, ``make signoff`` in a clean clone, both revisions
     - 322e826
     - GDS of both revisions, SIGNOFF PASS of both with ``--release``, IR
       cases, own checks
     - +10.3 (base), +1.0 (ECO, 961.5 ps)
     - 0
     - +2.8
     - 0
     - 0 (router and deck)
     - 4,682
     - release-322e826.rst, hold-cells.rst, clock-tree.rst
   * - build E, release 1.1's flow rebuilt, ``make final``
     - 44f5a7b
     - GDS of the base
     - +10.3
     - 0
     - +2.8
     - 0
     - 0 (router)
     - 4,682
     - drt-1231.rst, estimate-compare.rst
   * - ECO on build E with the cut wire ends routed again, sizing after the swaps
     - 0064e2b's ECO script
     - detailed route of the sized revision, 0 violations, no GDS
     - +10.8 (ECO session, 961.5 ps, estimates)
     - 0
     - +2.8
     - not read
     - 0 (router)
     - not read
     - drt-1231.rst
   * - routed repair trial on build E's global route, 6 threads
     - 0064e2b's route_repair.tcl
     - GDS of the base
     - +9.6
     - 0
     - +10.1
     - 0
     - 0 (router)
     - not read
     - build-1.2.rst
   * - build F, release 1.2 working build, base and ECO, sign-off with ``--record``
     - 0064e2b's flow files
     - GDS of both revisions, SIGNOFF PASS of both (``--record``)
     - +20.7 (base), +5.8 (ECO, 961.5 ps)
     - 0
     - +10.0 (base), +9.9 (ECO)
     - 0
     - 0 (router and deck)
     - 4,678
     - build-1.2.rst, timing-models.rst
   * - release 1.2, ``make signoff`` in a clean clone, both revisions
     - 0064e2b
     - GDS of both revisions, SIGNOFF PASS of both with ``--release``, IR
       cases, views compared, own checks
     - +20.7 (base), +5.8 (ECO, 961.5 ps)
     - 0
     - +10.0 (base), +9.9 (ECO)
     - 0
     - 0 (router and deck)
     - 4,678
     - release-0064e2b.rst, build-1.2.rst
   * - build G, release 1.3 working build, first start
     - 730fc91's flow files before the multicycle moved
     - stopped in placement: ``scan_en`` 4.0 ns outside with no multicycle
       before the tree
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - build-1.3.rst
   * - build G, release 1.3 working build, base and first ECO (5 ps margin)
     - 730fc91
     - GDS of both revisions, SIGNOFF PASS of both (``--record``)
     - +15.4 (base), +4.75 (ECO, 961.5 ps)
     - 0
     - +9.9 (base), +6.8 (ECO)
     - 0
     - 0 (router and deck)
     - 4,651
     - build-1.3.rst
   * - build G, ECO at the 6 ps margin, sign-off with ``--record``
     - 84bc6b0
     - GDS of the 1.04 GHz revision, SIGNOFF PASS (``--record``)
     - +8.4 (ECO, 961.5 ps)
     - 0
     - +6.8 (ECO)
     - 0
     - 0 (router and deck)
     - 4,651
     - build-1.3.rst
   * - release 1.3, ``make signoff`` in a clean clone, both revisions
     - 84bc6b0
     - GDS of both revisions, SIGNOFF PASS of both with ``--release``, IR
       cases with their goals, views compared, own checks
     - +15.4 (base), +8.4 (ECO, 961.5 ps)
     - 0
     - +9.9 (base), +6.8 (ECO)
     - 0
     - 0 (router and deck)
     - 4,651
     - release-84bc6b0.rst, build-1.3.rst
