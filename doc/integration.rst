=================
Integration notes
=================

``bms`` is delivered as a hard block with one instance per core. The parent
sees a rectangle with pins on all four edges, power on M8 and M9, and a
routing blockage on M1 to M7 over the whole block.

Views
=====

``make handoff`` writes the views of the base revision into
``build/handoff``. The ECO revision writes the same set from its own database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with fill, macros as the kit's abstracts
   * - LEF
     - abstract with pins on their edges and layers, obstructions on M1 to M7
   * - Liberty
     - one timing model for each corner (slow SS 0.63 V 100 C, fast FF), each
       written in a session with only that corner loaded
   * - netlist
     - the final Verilog netlist with scan chains
   * - SPEF
     - parasitics for each corner
   * - SDC
     - the sign-off constraints of each mode (``func``, ``shift``)

Clocks and resets
=================

``clk_l2`` must arrive at the west pin already divided from the core clock, at
1.0 GHz for the base and 1.04 GHz for the ECO revision. The block's own tree
adds at most 350 ps of insertion delay. On the routed base of commit 2a4c189
the latest ``clk_l2`` sink is clocked 321.3 ps after the pin at the slow corner
and 221.2 ps at the fast corner, with a mean arrival of 285 ps at the slow
corner. The 1.04 GHz revision keeps the tree. The parent balances the L2 data banks
and the fetch unit against the block's clock latency from the timing model, so
that the skew at the register-to-register interfaces stays within the port
budgets (40% of the period outside the block on the L2 controller ports, 50% on
the prefill port).

``clk_reg`` runs at 100 MHz and is asynchronous to ``clk_l2``. ``rst_l2_n`` and
``rst_reg_n`` are asynchronous active-low inputs, each synchronized inside the
block. Each must stay low for at least two edges of its own clock. A reset of
one domain alone leaves the other running, as the interface document states.

Test
====

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The sixteen
chains run from ``scan_in[k]`` to ``scan_out[k]`` on the east edge. Chains 0 to
14 hold the ``clk_l2`` flops and chain 15 the ``clk_reg`` flops. Each chain
inverts once for every flop it passes, because the ASAP7 scan flops have only
an inverted output. A return from shift to functional mode needs a reset of
both domains.

Power
=====

The block's static IR drop is measured from feed points on M9 that stand for
the core tile's bump grid (40 um per rail, 16 um pads), with one read bank and
one write bank active and 3 mW in each active macro. The specification allows
2% of the 0.63 V supply on each rail, and this figure covers the block alone.
Drop in the parent's grid between the bumps and the block's M9 straps adds to
it, so the parent must hold its own share to the die-level budget that it
allots. The measured figures are in the README.

Floorplan constraints for the parent
====================================

The outline is a rectangle of about 1.6:1, fixed at RTL freeze. The L2
controller ports (``ev_``, ``rf_``, ``inv_``) are on the south edge, the
prefill port (``pf_``) on the north edge, and the register port, both clocks
and both resets on the west edge, with ``clk_l2`` on M6 at mid-height. The
parent should place the L2 controller below the block and the front end above
it, because the port budgets assume adjacent units.
