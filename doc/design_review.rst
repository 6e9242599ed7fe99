=============
Design review
=============

The plan was reviewed before design work began, against the Statement of Work
and the plan alone, by working concrete cases through it and recomputing its
budgets. Only faults shown by a failing case were kept. Findings 1 to 11 come
from that review, and cases a to c from a second review of the plan with those
fixes in. Findings 12 to 16 come from a review of the release 1.1 change (bank
clock gates and scan order by clock net), which worked the change through
ordinary traffic, resets, shift, the timing ECO and the budgets. Every fix below is part of the specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Evictions to banks 2, 3, 4 and refills to banks 5, 6, 2 at edges t, t+1,
       t+2 differ at the ports in every cycle. The first eviction's write and
       the third refill's read still meet on bank 2 at edge t+3, and the write
       side holds and stays behind while evictions keep arriving.
     - serious
     - The throughput condition is stated at the macro edge, with the skew
       between the ports. The sustained workload sends evictions to banks 0 to
       3 and refills to banks 4 to 7.
     - test=workload (``bench_evictions_per_kcycle``,
       ``bench_refills_per_kcycle``), test=hazards (banks that differ only at
       the ports, with the slip shown and counted)
   * - 2
     - In sustained refills the next beat leaves ``ex`` at the edge at which the
       head is taken. A head loaded only from an empty queue sends it into the
       queue, and every beat gains a cycle (latency 6) and holds a credit
       longer.
     - minor
     - The head loads when it is empty, or is being taken and no beat waits.
     - test=workload (``bench_max_refill_latency_cycles`` at 5 under sustained
       refills)
   * - 3
     - An epoch change while the read side is idle reloads six free credits when
       seven are free, and the credit stays lost until the next change.
     - minor
     - The reload counts the head's next valid bit, the request in ``ad`` and a
       request accepted at the clearing edge.
     - test=epoch
   * - 4
     - A requester raises ``reg_req`` in the first ``clk_reg`` cycle after a
       reset. The front waited for ``reg_req`` to fall before serving, the
       requester waits for ``reg_ack``, and the port stops. A ``clk_l2`` reset
       between the acknowledge and its arrival in ``clk_reg`` stops it the same
       way.
     - serious
     - Each side treats a high request level as pending after its own reset.
       The front drives ``reg_ack`` and drops it only after ``reg_req`` is low.
       A request lost in a ``clk_l2`` reset is served again, so reads have no
       side effects and writes set values.
     - test=reset_reg and test=reset_l2 (reset in mid-access, access in the
       first cycle after the reset ends), test=registers
   * - 5
     - With the head stalled, a new-epoch request at edge m and another at m+1
       reload the credits to two and miss the second, so nine beats are
       admitted for eight places. Epochs 1, 2, 1 at edges 0, 1, 2 keep a beat
       that should be dropped, because the squash compared epoch values.
     - serious
     - The squash clears older beats by position. The reload counts the head's
       next valid bit and the newer requests in flight.
     - test=epoch (changes back to back, an epoch that returns, a change with
       the head stalled and a change while idle, against the model's beat
       count and order)
   * - 6
     - With the waiting record in bank 3, one refill a cycle to ways 6 and 7
       holds the write for as long as the stream lasts, and ``ev_ready`` and
       ``inv_ready`` stay low.
     - serious
     - A third consecutive hold lowers ``rf_ready`` for one cycle, so a write
       is held at no more than four consecutive edges. The interface states
       the bound.
     - test=starvation
   * - 7
     - A beat enters the head at the edge that accepts a new epoch and is
       offered, although every earlier beat was to be dropped.
     - minor
     - The beat in the head after the accepting edge stays until it is taken.
       Every other older beat is dropped at the next edge, and none enters the
       head then.
     - test=epoch
   * - 8
     - In a ``clk_l2`` reset in mid-traffic the readies stay high for the two
       synchronizer edges, so transfers are accepted and lost, and ``pf_valid``
       falls without a transfer when the head clears.
     - minor
     - The reset takes effect at the third edge and discards the transfers
       before it. The synchronized reset masks the readies, so they are low
       from the second edge and nothing transfers at the third. The interface
       states ``pf_valid`` falling at the third edge as the one exception to
       the valid rule.
     - test=reset_l2
   * - 9
     - The macro's Liberty view charges 1.345 pJ per clock edge, about 2.7 mW at
       1.0 GHz, and ``macro_mw`` added 3 mW on top. Every macro then counts
       about 6 mW, about 1.3 W/mm2 over the row, which scales to about 2.2%
       drop.
     - serious
     - ``macro_mw`` only tops each macro up to 3 mW, which is close to zero
       with ungated macro clocks. The base keeps 5% of the limit in reserve for
       the ECO.
     - sign-off power and ir checks, runs/ record of the first full pass
   * - 10
     - Two reserve read stages on top of the head loading of finding 2 give a
       latency of eight. A credit then returns every ninth edge, and eight
       credits carry about 890 refills per 1,000 cycles.
     - serious
     - At most one added read stage, which keeps a credit spare at one refill a
       cycle.
     - test=workload (``bench_refills_per_kcycle``)
   * - 11
     - The farthest read bit is about 290 um from the select in the north band
       and needs two AND-OR levels, which the read-path budget left out.
     - minor
     - The budget is corrected to about 515 ps, which still closes. The
       capture register planned at the top of each channel is dropped, because
       it is not needed and would add about 25 ps of insertion.
     - placed and routed timing of the macro-to-select paths, runs/
   * - a
     - A stale beat held in the prefill head looks current once its epoch value
       returns after sixteen redirects.
     - serious
     - The registered ``pf_stale`` output is set at the clearing edge if the
       head beat remains, and held until the beat is taken.
     - test=epoch
   * - b
     - After a ``clk_reg`` reset, the acknowledge of a replayed request can
       complete the next access, and a write is lost.
     - serious
     - A request whose ``reg_req`` fell while it waited is finished without
       ``reg_ack``, and the next one is forwarded only after the old
       acknowledge is seen low.
     - test=reset_reg
   * - c
     - A ``clk_l2`` reset can reload the read data while the ``clk_reg`` side
       captures it.
     - minor
     - No register request is served after a ``clk_l2`` reset until the sweep
       ends. The read-data register has no reset and changes only when a read
       is served.
     - test=reset_l2
   * - 12
     - Release 1.1 adds eight bank clock gates, rebuilds the tree and drops
       most scan hold buffers. Made against the release 1.0 base, its 1.04 GHz
       revision would change the frozen tree and exceed the 3% limit.
     - moderate
     - Release 1.1 serves a later stepping. Its ECO starts from the release
       1.1 base, and release 1.0 with both revisions stays the first
       stepping's hand-off, buildable from its commit.
     - ECO sign-off with the release 1.1 base as its frozen start
       (runs/release-322e826.rst), README naming both releases by commit
   * - 13
     - A bank gate drives two macro clock pins of 25 fF, 50 fF before any
       wire, against the 46.08 fF that ``ICGx1`` may drive at the slow and
       fast corners. The ECO cannot resize a frozen tree cell.
     - moderate
     - The tree step sizes every bank gate up in the base (ICGx4).
     - sign-off capacitance check of the base, bank gate table of
       ``scripts/check_clock_tree.tcl`` (cell and load) in the clock-tree
       record
   * - 14
     - The ECO's touched-instance and SLVT limits are shares of a base with
       about 4,500 fewer instances, so 3% falls from about 870 to about 735
       instances and the tree's SLVT share rises by about 1.18.
     - minor
     - The ECO counts touched and SLVT cells against the release 1.1 base.
     - ECO sign-off goal ``eco_touched_pct``, SLVT check on the release 1.1
       databases
   * - 15
     - A base at 30.0 mW with about 2.1 mW of macro leakage draws about
       31.1 mW at 1.04 GHz before the ECO adds anything, over a 31 mW target.
     - minor
     - The 1.04 GHz revision's goal is 32 mW, the base's 30 mW.
     - ``power_mw`` goals of both revisions' sign-off runs
   * - 16
     - After L shift cycles, bit j of a chain sits in another flop than in
       release 1.0, so the release 1.0 chain description miscompares.
     - minor
     - The chain order changes, and the hand-off carries the new scan
       description.
     - ``make check-scan-shift`` on the release 1.1 netlist, scan description
       of the hand-off views rebuilt and read back

Two points were noted without a change to the plan. Macro input hold at the
fast corner needs about 58 ps plus skew (50 ps in the Liberty view and 8 ps of
uncertainty), so about 3,000 hold buffers are expected in the bank channels.
This is covered by the sign-off hold check at the fast corner and the run
records. Clock insertion is estimated at about 310 ps of the 350 ps limit with
the pin on the west edge, which is covered by the sign-off clock latency and
skew check and the run records.
