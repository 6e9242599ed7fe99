=============================
Release run of commit b879ade
=============================

``make signoff`` ran in a clean clone of commit b879ade on 8 threads, from
synthesis to both GDS files, then sign-off of both revisions and the
project's own checks with their planted faults. It took 77 minutes and
exited with an error.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flow to GDS and hand-off views
     - done; flow setup WNS +13.2 ps
   * - ``make eco``
     - stopped, ``[ERROR DRT-0626] Guide loading failed``
   * - sign-off of the base
     - 26 checks pass, electrical fails, record open (pending)
   * - clock tree (own check)
     - pass: 321.3 / 30.7 ps slow, 221.2 / 30.5 ps fast
   * - SLVT share, four-state run, scan shift of 16 chains
     - pass
   * - each own check on its planted fault
     - fails as it must (clock tree, SLVT share, four-state run, floorplan,
       scan shift)
   * - sign-off of the ECO revision
     - not run, no ECO database

The base missed the slew limit on one pin::

   fail slew/func/SS: 1 pins over; worst _22422_/B1 0.3479 ns (at most 0.32)

``place6781``, a BUFx2 in RVT placed by repair at placement, drives 111 um of
routed wire to the AND-OR select of the read data of bank 7. The global-route
estimate kept it under the 20% slew margin, and the routed wire did not.
Repair on estimates cannot see this, so the flow now extracts the routed
layout before fill and moves such drivers from RVT to LVT, which keeps the
wires (commit 2a4c189). With the swap the electrical check passes (out
folder build/signoff/base5), and once that run had renewed the record, the
base gave ``SIGNOFF PASS bms-base: 29 passed`` (commit 7880439, out folder
build/signoff/base6).

The ECO's rounds at 961.5 ps found two endpoints under their 5 ps margin and
swapped two cells to SLVT. No net then had to be routed again, every guide
was cleared, and the detailed router stopped on an empty guide set. The ECO
now skips detailed routing when nothing needs it. It also now reroutes the
nets of a cell swapped to SLVT, since the SLVT cells' pin shapes differ from
those of their LVT and RVT twins and the old wires left five nets open.

The ``lock`` check had nothing to compare in the clone, which was made
outside the folder that holds the locked limits, so it reported not
applicable. It passes in the working checkout.
