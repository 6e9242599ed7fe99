====================================
Hand-off views of both revisions
====================================

``make handoff-views`` wrote the views of both revisions from the databases
already built, and ``make handoff-check`` read each of them back once in fresh
OpenROAD and KLayout sessions. The base is the routed database built by the
flow of commit 2a4c189 (``build/flow/results/asap7/bms/base``) and the 1.04 GHz
revision the ECO of commit c86d871 (``build/eco``). Both targets ran on commit
db87865 with the hand-off changes not yet committed, at four threads. The views
are in ``build/handoff/base`` and ``build/handoff/eco``, the read-back logs in
``build/flow/logs/asap7/bms/base`` and ``build/flow/logs/asap7/bms/eco``
(``handoff_*.log``).

Views
=====

Each revision's folder holds the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bms.gds``
     - the routed block with fill
   * - ``bms.lef``
     - abstract, 439.56 x 268.11 um, 1,071 signal pins on their edges and
       layers, ``VDD`` and ``VSS`` with one port on the M8 straps and one on
       the M9 straps, obstructions over the whole block on M1 to M7
   * - ``bms_slow.lib``, ``bms_fast.lib``
     - timing model of each corner, written in a session with only that corner
       loaded, from the functional constraints without their driving cells and
       with no source latency (ECO at 961.5 ps with 30 ps of setup uncertainty)
   * - ``bms.v``
     - final netlist with the scan chains, without fill, tap and end-cap cells
   * - ``bms_slow.spef``, ``bms_fast.spef``
     - parasitics of each corner
   * - ``bms_func.sdc``, ``bms_shift.sdc``
     - constraints of each mode written out flat, port budgets counted from
       the routed tree (ECO ``func`` at 961.5 ps with its uncertainty)
   * - ``bms_scan.txt``
     - scan description traced in ``bms.v`` by ``scripts/scan_description.py``

The platform has one set of extraction rules, so ``bms_slow.spef`` and
``bms_fast.spef`` carry the same parasitics. The two files differ only in
their ``*DATE`` line, and the corners differ only in their Liberty.

The grid promotes only the M9 straps to block pins. The views session adds a
second port of each supply made of the M8 straps (24 for ``VDD``, 25 for
``VSS``) and takes the M8 and M9 straps and their vias out of its own copy of
the grid before the abstract is written. The routed database on disk is not
changed. The abstract also lists obstructions on the six threshold-voltage
implant layers (``LVTN`` to ``SLVTP``, implant layers in the technology LEF).
They come from the cells' own obstructions, which ``write_abstract_lef``
always adds and which could not be removed in the session. They do not block
routing.

The scan description is traced through the netlist and agrees with the stitch
list of the flow (``scan_chains.txt``) in both revisions, which is expected
because the ECO only swaps threshold voltages. There are 16 chains of 7,337
flops with no inverter on any link. Chains 4, 9 and 14 hold 479 flops and
invert once from ``scan_in`` to ``scan_out``. The others hold 480 (chain 15,
``clk_reg``, holds 140) and do not invert.

Read-back
=========

Every view loaded in both revisions. The lines below are from the ECO run. The
base printed the same for the abstract, the models and the layout, with the
timing shown in the next section.

.. code-block:: text

   LEF bms 439.560 x 268.110 um, 1071 signal pins
   LEF north edge: 293 pins on M5 M7
   LEF south edge: 606 pins on M5 M7
   LEF east edge: 33 pins on M4
   LEF west edge: 139 pins on M4 M6
   LEF VDD on M8 M9
   LEF VSS on M8 M9
   LEF obstructions: LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
   LINK bms_top: u_bms has 1073 pins from the Liberty model, 1073 from the abstract, 0 unconnected
   MACRO PASS
   NETLIST bms: 28890 instances, 1071 ports
   SPEF: 0 unannotated drivers
   SDC func slow: setup WNS 11.1 ps, hold WNS 23.1 ps
   SDC func fast: setup WNS 202.2 ps, hold WNS 5.4 ps
   SCAN 16 chains, 7337 of 7337 scan flops, read back against the netlist
   NETLIST PASS
   SDC shift slow: setup WNS 4262.8 ps, hold WNS 31.4 ps
   SDC shift fast: setup WNS 4461.7 ps, hold WNS 2.1 ps
   NETLIST PASS
   GDS bms: 439.560 x 268.110 um from (0.000, 0.000), 147 cells, 46 layers
   GDS PASS

The netlist with its SPEF and each mode's SDC gives the functional sign-off
slack of each revision to within 1.5 ps.

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup WNS, slow (read-back / sign-off)
     - Hold WNS, fast (read-back / sign-off)
   * - base, ``func``
     - 20.0 / 21.5
     - 5.4 / 5.4
   * - base, ``shift``
     - 4,248.2 / 4,251.5
     - 2.1 / 5.4
   * - ECO, ``func``
     - 11.1 / 11.1
     - 5.4 / 5.4
   * - ECO, ``shift``
     - 4,262.8 / 4,266.1
     - 2.1 / 5.4

Sign-off is ``build/signoff/base6`` and ``build/signoff/eco2``. It gives the
same hold figure for both modes, and the read-back gives 2.1 ps in shift mode.
The difference was not traced.

Timing models
=============

The models give the ``clk_l2`` tree as clock tree paths of 244.4 ps (min) and
284.8 ps (max) at the slow corner and 166.3 ps and 200.8 ps at the fast corner,
the same in both revisions. The max path is close to the mean sink arrival
(285 ps at the slow corner) and well short of the latest sink, which the run
record "clk_l2 clock tree" gives as 321.3 ps and 221.2 ps. The ``clk_reg``
tree is 93.4 ps and 111.7 ps at the slow corner and 63.5 ps and 72.8 ps at the
fast corner.

Each model was placed in an empty top and timed against the routed block at
the same corner. Both sides had a propagated ``clk_l2`` at the revision's
period with no source latency and no uncertainty, an input delay of 0 on
``ev_valid``, an output delay of 0 on ``pf_valid`` and the block's own 8 fF
load on ``pf_valid``. The block was timed on its routed database with the SPEF
view, with its own derates (5% on cells and nets, 10% on the SRAM) and
without them. The setup figure is the period less the slack, in ps.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Arc
     - Model
     - Block, derated
     - Block, no derate
   * - base, slow
     - ``ev_valid`` setup
     - 133.9
     - 155.7
     - 133.9
   * - base, slow
     - ``clk_l2`` to ``pf_valid``
     - 498.4
     - 496.2
     - 472.6
   * - base, fast
     - ``ev_valid`` setup
     - 40.2
     - 52.7
     - 40.2
   * - base, fast
     - ``clk_l2`` to ``pf_valid``
     - 297.2
     - 300.8
     - 286.5
   * - ECO, slow
     - ``ev_valid`` setup
     - 133.9
     - 155.7
     - 133.9
   * - ECO, slow
     - ``clk_l2`` to ``pf_valid``
     - 498.5
     - 496.3
     - 472.7
   * - ECO, fast
     - ``ev_valid`` setup
     - 40.2
     - 52.7
     - 40.2
   * - ECO, fast
     - ``clk_l2`` to ``pf_valid``
     - 297.3
     - 300.9
     - 286.5

The clock-to-output arcs agree with the derated block within 3.6 ps. The input
setup arcs match the block without its derates to 0.1 ps, so
``write_timing_model`` leaves the derates of the constraints out of the input
checks. Against the block's own timing the models are optimistic by 21.8 ps at
the slow corner and 12.5 ps at the fast corner on ``ev_valid``. A parent that
times the block from the models must either derate the block's input checks
itself or keep that much margin on the input budgets.

In the session that writes the models, with ideal input edges and no source
latency, the worst hold at the fast corner is -0.1 ps in the ECO (``pf_ready``
to ``u_prefill_queue.pf_valid``) and +1.0 ps in the base. It goes into the
models as the hold requirement of ``pf_ready``. With the block's own driving
cells, as in sign-off, hold is +5.4 ps.

Failure checks
==============

``make handoff-check-fault`` cuts the base abstract after its first 100,000
bytes and runs the macro read-back on it. The read-back failed, as it must:

.. code-block:: text

   [ERROR ODB-0292] LEF data from /work/main/build/checks/handoff/fault/views/bms.lef is discarded due to errors

The other parts were made to fail once by hand. The scan description
generator stopped on a netlist with the scan input of chain 7, position 250,
tied low (``chain 7: u_read_select.rd_record[74]$_DFF_P_ reaches nothing``) and
on a stitch list with positions 10 and 11 of chain 3 swapped (``chain 3
differs ... at position 10``). The layout read-back stopped on a GDS cut at
1 MB and on an abstract whose height was changed by 0.01 um.

Not checked
===========

The layout read-back compares only the top cell and its outline with the
abstract. DRC and LVS of the hand-off GDS were not run, since sign-off checks
the same layout. The scan description was not simulated. The shift check
(``make check-scan-shift``) does that on the base netlist with the stitch list.
The models' hold arcs and the ``clk_reg`` arcs were not compared with the
block. The views were not placed in a parent floorplan.
