=========
Interface
=========

The block meets the L2 controller on its south edge, the front end on its north
edge and a register requester on its west edge. Every output except
``scan_out`` is driven from registers, and no input reaches an output without
passing a register. ``ev_ready``, ``inv_ready`` and ``rf_ready`` are each a
ready register masked by the output of the ``clk_l2`` reset synchronizer, and
every other output is driven straight from a register.

A transfer on a valid and ready pair happens at a rising ``clk_l2`` edge at which
both are high. The block samples a payload only at its transfer and places no
condition on valid or payload in other cycles. Its readies never depend on a
valid in the same cycle, and they are low in the cycle before the edge at which
a ``clk_l2`` reset takes effect, so no transfer happens at that edge. Once
``pf_valid`` is high it stays high until the beat transfers, and ``pf_entry``,
``pf_overflow`` and ``pf_epoch`` do not change meanwhile. ``pf_stale`` may rise
while a beat waits. The one exception to these rules is ``pf_valid``, which
falls without a transfer at the edge at which a ``clk_l2`` reset takes effect.

Edges are counted in rising edges of ``clk_l2`` unless a ``clk_reg`` edge is
named.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 11 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_l2``
     - in
     - 1
     -
     - L2 clock, 1.0 GHz (0.9615 ns period in the ECO revision)
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 100 MHz, asynchronous to ``clk_l2``
   * - ``rst_l2_n``
     - in
     - 1
     - async
     - reset of the ``clk_l2`` domain, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - reset of the ``clk_reg`` domain, active low
   * - ``ev_valid``
     - in
     - 1
     - ``clk_l2``
     - eviction offered
   * - ``ev_ready``
     - out
     - 1
     - ``clk_l2``
     - eviction can transfer, always equal to ``inv_ready``
   * - ``ev_line``
     - in
     - 512
     - ``clk_l2``
     - evicted line, byte j at ``[8j+7:8j]``, slot i at ``[32i+31:32i]``
   * - ``ev_set``
     - in
     - 10
     - ``clk_l2``
     - L2 set of the line
   * - ``ev_way``
     - in
     - 4
     - ``clk_l2``
     - L2 way of the line
   * - ``inv_valid``
     - in
     - 1
     - ``clk_l2``
     - invalidate offered
   * - ``inv_ready``
     - out
     - 1
     - ``clk_l2``
     - invalidate can transfer, always equal to ``ev_ready``
   * - ``inv_set``
     - in
     - 10
     - ``clk_l2``
     - L2 set to clear
   * - ``inv_way``
     - in
     - 4
     - ``clk_l2``
     - L2 way to clear
   * - ``rf_valid``
     - in
     - 1
     - ``clk_l2``
     - refill request offered
   * - ``rf_ready``
     - out
     - 1
     - ``clk_l2``
     - refill request can transfer
   * - ``rf_set``
     - in
     - 10
     - ``clk_l2``
     - L2 set of the refilled line
   * - ``rf_way``
     - in
     - 4
     - ``clk_l2``
     - L2 way of the refilled line
   * - ``rf_line_addr``
     - in
     - 42
     - ``clk_l2``
     - line address (byte address shifted right by 6)
   * - ``rf_epoch``
     - in
     - 4
     - ``clk_l2``
     - fetch epoch of the request
   * - ``pf_valid``
     - out
     - 1
     - ``clk_l2``
     - prefill beat offered
   * - ``pf_ready``
     - in
     - 1
     - ``clk_l2``
     - front end takes the beat
   * - ``pf_entry``
     - out
     - 285
     - ``clk_l2``
     - three entries, entry k at ``[95k+94:95k]``
   * - ``pf_overflow``
     - out
     - 1
     - ``clk_l2``
     - the record is incomplete and the front end must predecode the line
   * - ``pf_epoch``
     - out
     - 4
     - ``clk_l2``
     - epoch of the request that made the beat
   * - ``pf_stale``
     - out
     - 1
     - ``clk_l2``
     - the beat predates the latest epoch change and must be discarded
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request
   * - ``reg_wr``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``clk_reg``
     - register address
   * - ``reg_wdata``
     - in
     - 64
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - out
     - 64
     - ``clk_reg``
     - read data, defined while ``reg_ack`` is high for a read
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - register acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``, and the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs, low in the RTL and stitched by the flow

Eviction and invalidate
=======================

An eviction transfer carries a line with its set and way, and an invalidate
transfer a set and way. Both enter the eviction buffer and are written to the
banks in the order of their transfers, the eviction first when both transfer at
one edge. With an empty buffer and no hold, the record of a transfer at edge t
is written at edge t+3. An invalidate writes the cleared record, and so does an
eviction while ``CONTROL.record_enable`` is 0.

Instruction fields
------------------

Slot i is the 32-bit word ``w = ev_line[32i+31:32i]``, with bit 31 the most
significant.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Bits
     - Use
   * - opcode
     - ``w[31:26]``
     - 18 is an I-form branch, 16 a B-form branch, anything else is ignored
   * - LI
     - ``w[25:2]``
     - signed word offset of an I-form branch
   * - BD
     - ``w[15:2]``
     - signed word offset of a B-form branch
   * - AA
     - ``w[1]``
     - absolute branch
   * - LK
     - ``w[0]``
     - linking branch

A direct branch is recordable when AA is 0 and its word offset fits in 18
signed bits. For an I-form branch the offset fits when ``LI[23:17]`` are all
equal, and a B-form offset always fits. A branch with AA = 1, or an I-form
branch whose offset does not fit, is far. The record's offset field is
``LI[17:0]``, or BD sign-extended to 18 bits.

.. list-table:: Type codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Branch
   * - 0
     - empty entry
   * - 1
     - I-form, LK = 0 (``b``)
   * - 2
     - I-form, LK = 1 (``bl``)
   * - 3
     - B-form, LK = 0 (``bc``)
   * - 4
     - B-form, LK = 1 (``bcl``)
   * - 5 to 7
     - never written

Record format
-------------

The record has 76 data bits ``d[75:0]``. Entries 0, 1 and 2 hold the first,
second and third recordable branch in ascending slot order, and unused entries
are all zero. The overflow bit is 1 when the line holds a direct branch that is
not in the record (a fourth recordable branch or any far branch).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits
     - Field
   * - ``d[25k+24:25k+21]``
     - slot of entry k (k = 0, 1, 2)
   * - ``d[25k+20:25k+18]``
     - type of entry k
   * - ``d[25k+17:25k]``
     - signed word offset of entry k
   * - ``d[75]``
     - overflow

The record is stored as two 39-bit words with even parity over each.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - Contents
     - Parity bit
   * - ``lo[38:0]``
     - ``{p_lo, d[37:0]}``
     - ``p_lo = ^d[37:0]``
   * - ``hi[38:0]``
     - ``{p_hi, d[75:38]}``
     - ``p_hi = ^d[75:38]``

The cleared record is ``d = {1'b1, 75'b0}``, stored as
``lo = 39'h00_0000_0000`` and ``hi = 39'h60_0000_0000``. ``CONTROL.inject_low``
and ``CONTROL.inject_high`` invert ``p_lo`` and ``p_hi`` of every record written
by an eviction or invalidate while they are set. The initialization sweep
always writes the cleared record with correct parity.

Refill and prefill
==================

A refill request that transfers at edge n reads the record of its set and way.
Its beat is offered after edge n+4 and can transfer at edge n+5. Every accepted
request produces exactly one beat, unless an epoch change squashes it or a
``clk_l2`` reset discards it. Beats are offered in the order of their requests.

When ``CONTROL.parity_check_enable`` is 1 and the request met no hazard, the
read finds a parity error when ``^lo`` or ``^hi`` is 1. The beat then carries
the cleared record, ``PARITY_ERRORS`` counts the read and ``ERROR_STATUS``
records it. The check is made at the edge at which the read enters ``ex``. A
read that is cleared by an epoch change at that same edge never reaches ``ex``,
so its parity is not checked, and neither ``PARITY_ERRORS`` nor ``ERROR_STATUS``
changes for it. While the check is disabled the record is used as read, so a
corrupted word can give any type code, including 5 to 7.

Prefill beat format
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits
     - Field
   * - ``pf_entry[95k+94:95k+92]``
     - type of entry k
   * - ``pf_entry[95k+91:95k+46]``
     - branch word address, ``{rf_line_addr[41:0], slot[3:0]}``
   * - ``pf_entry[95k+45:95k]``
     - target word address, branch plus the offset sign-extended to 46 bits,
       modulo 2^46
   * - ``pf_overflow``
     - overflow bit of the record
   * - ``pf_epoch``
     - ``rf_epoch`` of the request

An entry of type 0 is all 95 bits zero. A cleared record gives three zero
entries with ``pf_overflow`` = 1.

Requests that meet
==================

Writes to one set and way
-------------------------

Writes to one set and way take effect in the order of their transfers, and the
last one stays.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Record left
   * - eviction and invalidate of one set and way at the same edge
     - cleared (the eviction is written first)
   * - eviction, then invalidate at a later edge
     - cleared
   * - invalidate, then eviction at a later edge
     - the eviction's record
   * - two evictions at different edges
     - the later one's record

Refill against a pending write
------------------------------

A write is pending from its transfer until the edge at which it is written. A
refill request that transfers at edge n is compared in the cycle after edge n
with every pending write, that is every valid buffer entry, ``pd`` and ``cmp``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Write to the request's set and way
     - Beat carries
   * - eviction or invalidate that transferred at edge n
     - cleared record
   * - eviction or invalidate waiting in the eviction buffer
     - cleared record
   * - eviction or invalidate in ``pd``
     - cleared record
   * - eviction or invalidate in ``cmp``, waiting or held (it is held at
       edge n+1 by this read)
     - cleared record
   * - write issued at edge n or earlier
     - the written record
   * - write that transfers at edge n+1 or later
     - the record before that write

The cleared record is returned whenever any write to the set and way is
pending, whatever was written before it. A hazard's cleared record skips the
parity check, so it is never counted as a parity error. A pending write to
another set and way of the same bank gives no hazard, and the read goes ahead.

A read and a write in one bank
------------------------------

At an edge at which the record in ``cmp`` and the request in ``rq`` name the same
bank, the read goes ahead and the write holds, with ``cmp``, ``pd`` and the
buffer pop stopped. ``BANK_CONFLICTS`` counts every held edge. At the third
consecutive held edge ``rf_ready`` is made low for the next cycle, so no request
transfers at the next edge. A write is therefore held at no more than four
consecutive edges. While the write side holds, the buffer fills, and
``ev_ready`` and ``inv_ready`` fall as described under back-pressure.

Epoch change and the head beat
------------------------------

The current epoch is the epoch of the most recently accepted refill request, 0
after a ``clk_l2`` reset. Each accepted request is compared with it, so an epoch
that returns to an earlier value is still a change. When the request accepted at
edge n carries a different epoch, edge n+1 is its clearing edge.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Older beat, held after edge n
     - Outcome at the clearing edge n+1
   * - in the head, taken at edge n+1
     - transfers with ``pf_stale`` = 0
   * - in the head, not taken at edge n+1
     - stays on the port with ``pf_stale`` = 1 from edge n+1 until it transfers
   * - in ``ad``, ``rd``, ``ex`` or the queue
     - cleared, counted in ``BEATS_SQUASHED``
   * - beat of the request accepted at edge n or later
     - not affected

No beat enters the head at the clearing edge. ``pf_stale`` is 0 whenever
``pf_valid`` is 0. In the cycle between edge n and the clearing edge the head
beat is offered with ``pf_stale`` = 0 and its own ``pf_epoch``, which differs
from the new epoch. This is the only case in which a beat with ``pf_stale`` = 0
carries an epoch other than the current one. The front end discards a beat when
``pf_stale`` is 1 or when ``pf_epoch`` is not its current fetch epoch. A beat
held in the head through sixteen changes carries an epoch value equal to the
current one, and ``pf_stale`` still marks it.

Two changes in a row each clear at their own clearing edge, and the beat of the
first change's request is cleared at the second clearing edge.

The squash and the credits
--------------------------

At the clearing edge the credit count is reloaded as 8 less the head's valid
bit after that edge, less 1 for the request accepted at edge n, less 1 if a
request transfers at the clearing edge. At least five credits remain, so an
epoch change never lowers ``rf_ready``. ``BEATS_SQUASHED`` grows by the
number of valid beats cleared (0 to 6). After a ``clk_l2`` reset, and with no
counter written since, ``REFILLS`` equals ``BEATS`` plus ``BEATS_SQUASHED`` plus
the beats still in flight.

A read whose beat is cleared at the edge of its parity check is not counted in
``PARITY_ERRORS`` and does not change ``ERROR_STATUS``.

Register writes against traffic
-------------------------------

A write to ``CONTROL`` takes effect at the ``clk_l2`` edge at which the register
side serves it. ``record_enable``, ``inject_low`` and ``inject_high`` apply to
records that enter ``cmp`` after that edge, and ``parity_check_enable`` to reads
that enter ``ex`` after it. Because the request crosses from ``clk_reg``, the
order between a register write and the traffic on the ``clk_l2`` ports is free.
A check that depends on a new setting must let the write pipeline drain first.

Back-pressure
=============

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Port
     - Ready is low when
     - Bound
   * - ``ev_*``, ``inv_*``
     - from the second edge after ``rst_l2_n`` falls until the sweep ends, or
       fewer than two buffer entries are free after the edge's push and pop
     - a held write issues within four edges
   * - ``rf_*``
     - from the second edge after ``rst_l2_n`` falls until the sweep ends, no
       credit is free after the edge, or the cycle after a third consecutive
       write hold
     - the front end taking beats
   * - ``pf_*``
     - ``pf_ready`` may stay low for any time
     - the block holds the beat, at most eight beats wait, then ``rf_ready``
       falls. Each edge that takes the head, or finds it empty, moves the
       oldest waiting beat into it, except a clearing edge.
   * - ``reg_*``
     - ``reg_ack`` rises within eight ``clk_reg`` cycles of ``reg_req``
     - a ``clk_l2`` reset or the sweep delays it until the sweep ends, and
       ``reg_ack`` then rises within eight ``clk_reg`` cycles of the edge at
       which the readies rise

Both readies of the intake keep two entries free because an eviction and an
invalidate can both transfer at the next edge.

Resets
======

Each reset input is asynchronous and active low and must stay low for at least
two edges of its own clock. It takes effect at the third edge of its clock after
it falls, and the third edge after it rises is the first edge out of reset.

At the first and second edges after the fall the domain still runs, and
transfers at those edges are accepted. ``ev_ready``, ``inv_ready`` and
``rf_ready`` are low from the second edge, so no transfer happens at the third.
At the third edge the transfers of the first two are discarded, no record of
them is written and no beat is offered for them. ``pf_valid`` falls at that
edge without a transfer. This window is the one exception to the rule that
every accepted refill gives one beat and to the valid rule. On the register
port a ``clk_reg`` reset lowers a high ``reg_ack`` at the third ``clk_reg``
edge even while ``reg_req`` is high. From the third edge on, no port of the
domain accepts a transfer until its reset and, for ``clk_l2``, the sweep
have ended.

A reset of one domain alone leaves the other running.

.. list-table:: Reset of ``clk_l2`` alone
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State after the reset takes effect
   * - eviction buffer, ``pd``, ``cmp``
     - empty, records not yet written are lost
   * - read pipeline, queue and head
     - empty, ``pf_valid`` and ``pf_stale`` low
   * - current epoch, credits
     - 0, 8
   * - ``CONTROL``
     - ``64'h3``
   * - ``ERROR_STATUS`` and counters
     - 0
   * - macros
     - every word cleared by the sweep, 2,048 cycles after the reset ends
   * - ``ev_ready``, ``inv_ready``, ``rf_ready``
     - low from the second edge after ``rst_l2_n`` falls until the sweep ends,
       then high from the 2,051st edge after ``rst_l2_n`` rises, so the first
       transfer can be at the 2,052nd
   * - register side
     - serves no request until the sweep ends
   * - ``clk_reg`` domain
     - keeps running, a waiting request is served after the sweep

.. list-table:: Reset of ``clk_reg`` alone
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State after the reset takes effect
   * - register-port front
     - idle, ``reg_ack`` low, forwarded request low
   * - ``reg_rdata``
     - no reset; a read cut by the reset may still load it at the edge at
       which the reset acts
   * - ``clk_l2`` domain
     - keeps running, traffic and register contents are not affected

Every record reads as cleared after a ``clk_l2`` reset until it is written
again. The first transfer after either reset is handled as in normal
operation, at the first edge with its ready high.

Register port
=============

The register port uses a four-phase handshake on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``, and the requester may raise ``reg_req`` again
   once it sees ``reg_ack`` low.

The front forwards the request to the ``clk_l2`` side as a level with the held
fields, and starts a request only when the acknowledge of the previous one is
seen low. The ``clk_l2`` side performs the access, loads its read-data register
for a read and raises its acknowledge, which the front turns into ``reg_ack``.
``reg_rdata`` changes only when the data of a read arrives.

Across resets
-------------

A requester must hold ``reg_req`` until ``reg_ack`` rises. If ``reg_req`` is seen
low while the front waits for the ``clk_l2`` acknowledge (for instance when the
requester is reset), the request is abandoned. It finishes without ``reg_ack``,
and it may or may not have taken effect. A request raised after it is forwarded
only once the old acknowledge is seen low, so the old acknowledge never
completes the new request.

After a ``clk_reg`` reset the front is idle, so a ``reg_req`` that is high, in
the first cycle after the reset or held through it, is served as a new request
once the old acknowledge is seen low. The access may then be performed twice,
which leaves the outcome of one access because reads have no side effects and
writes set values.

After a ``clk_l2`` reset the request level that is still high is served again
once the sweep has ended. A read in progress returns either the value before
the reset or the value after it. A write in progress leaves either the written
value or, when it was performed and acknowledged just before the reset took
effect, the reset value. The ``clk_l2`` read-data register has no reset and
changes only when a read is served, and no read is served during the sweep, so
the front never captures it while it changes.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 24 40

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``ID``
     - RO
     - ``64'h0000_0000_424D_5301``
     - constant
   * - 1
     - ``CONTROL``
     - RW
     - ``64'h3``
     - enables, see below
   * - 2
     - ``ERROR_STATUS``
     - RW
     - 0
     - parity error status, see below
   * - 3
     - ``RECORDS_WRITTEN``
     - RW
     - 0
     - eviction records written to the macros
   * - 4
     - ``INVALIDATES``
     - RW
     - 0
     - invalidate transfers
   * - 5
     - ``REFILLS``
     - RW
     - 0
     - refill request transfers
   * - 6
     - ``BEATS``
     - RW
     - 0
     - prefill beat transfers
   * - 7
     - ``BEATS_SQUASHED``
     - RW
     - 0
     - beats cleared by epoch changes
   * - 8
     - ``BANK_CONFLICTS``
     - RW
     - 0
     - edges at which the pending write was held by a read of its bank
   * - 9
     - ``OVERFLOWS``
     - RW
     - 0
     - eviction records written with the overflow bit set
   * - 10
     - ``PARITY_ERRORS``
     - RW
     - 0
     - reads that found a parity error
   * - 11 to 15
     - reserved
     -
     - 0
     - read as 0, writes ignored

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 15 30 55

   * - Bit
     - Name
     - Effect when 1
   * - 0
     - ``record_enable``
     - evictions write their record (when 0 they write the cleared record)
   * - 1
     - ``parity_check_enable``
     - reads check parity
   * - 2
     - ``inject_low``
     - written records get an inverted ``p_lo``
   * - 3
     - ``inject_high``
     - written records get an inverted ``p_hi``

.. list-table:: ``ERROR_STATUS``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Contents
   * - 0
     - a low-word error was seen (sticky)
   * - 1
     - a high-word error was seen (sticky)
   * - 2
     - the last error was in the low word
   * - 3
     - the last error was in the high word
   * - 7:4
     - way of the last error
   * - 17:8
     - set of the last error

A parity error sets bits 0 and 1 for the words in error, loads bits 2 and 3 with
the words in error, and loads the way and set. Bits 2 and 3 can both be 1.

Reads have no side effects. A write loads every writable bit of its register
(bits 3:0 of ``CONTROL``, bits 17:0 of ``ERROR_STATUS``, all 64 bits of a
counter), and the other bits read as 0. Writes to ``ID`` and to the reserved
addresses are acknowledged and ignored. The sticky bits are cleared only by
writing 0. When an error and a write to ``ERROR_STATUS`` fall on the same edge,
the write wins.

Counters are 64 bits wide and wrap. An event is added to its counter at the
edge after the one at which it happens. A write to a counter sets it, and when
an event would be added at the same edge as the write, the write wins and the
event is lost.

.. list-table:: Counter events
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Counted at
   * - ``RECORDS_WRITTEN``
     - the edge at which an eviction's record is written, including the cleared
       record written while ``record_enable`` is 0
   * - ``INVALIDATES``
     - the invalidate transfer
   * - ``REFILLS``
     - the refill request transfer
   * - ``BEATS``
     - the prefill beat transfer, stale beats included
   * - ``BEATS_SQUASHED``
     - the clearing edge, by the number of beats cleared
   * - ``BANK_CONFLICTS``
     - every edge at which the write in ``cmp`` is held
   * - ``OVERFLOWS``
     - the edge at which an eviction's record with the overflow bit set is
       written, so every eviction while ``record_enable`` is 0
   * - ``PARITY_ERRORS``
     - the edge at which a read's parity is checked, once a read even when
       both words are in error
