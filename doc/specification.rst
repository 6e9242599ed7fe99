=====================
Branch metadata store
=====================

The branch metadata store (``bms``) keeps a 78-bit predecode record for every
line of the 1 MB L2 cache of one core, which has 1,024 sets of sixteen 64-byte
ways. When the L1 instruction cache evicts a line, the L2 controller forwards
the line with its L2 set and way. The block classifies the sixteen 32-bit
instructions of the line, compacts the first three direct branches into a
record and writes the record into one of eight banks. When an instruction
refill later hits in the L2, the controller sends a refill request with the
set, the way, the line address and the fetch epoch. The block reads the record,
checks its parity, expands the branch offsets into full targets and offers them
to the branch target buffer as one prefill beat. An L2 invalidate replaces the
record with the cleared record. Indirect branches and returns are left to the
indirect predictor.

The block is implemented flat, as one level, in ASAP7 with sixteen
``fakeram7_2048x39`` macros. The base revision runs at 1.0 GHz. The 1.04 GHz
revision is reached by timing ECO rounds on the routed base database, with
macros, pins, power grid and clock tree frozen and at most 3% of instances
touched (Statement of Work: Burbot-BMS, Late Change). All logic runs on
``clk_l2`` except the register-port front, which runs on ``clk_reg``.

The ports, the formats at bit level and the outcome of every request that can
meet another on one address or resource are given in the interface document.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``bms``
     - top level, reset synchronizers, units, ``scan_out`` tied low
   * - ``bms_intake``
     - eviction buffer of ``EVICTION_DEPTH`` entries, ``ev_ready``, ``inv_ready``
   * - ``bms_predecode``
     - sixteen ``bms_slot_predecode`` instances and the ``pd`` register
   * - ``bms_compact``
     - compaction, parity and the ``cmp`` register
   * - ``bms_banks``
     - sixteen ``bms_sram`` macros, bank read and write drive, write hold,
       starvation limit, initialization sweep
   * - ``bms_hazard``
     - compare of the request's set and way with every pending write
   * - ``bms_read_request``
     - ``rq`` register and epoch tracking
   * - ``bms_read_select``
     - ``ad`` register and the bank select into the ``rd`` register
   * - ``bms_expand``
     - parity check, target additions and the ``ex`` register
   * - ``bms_prefill_queue``
     - head register, seven-beat queue, credits, ``rf_ready``, squash,
       ``pf_stale``
   * - ``bms_reg_front``
     - register-port front on ``clk_reg``
   * - ``bms_reg_file``
     - registers, counters and error status on ``clk_l2``, and the ``clk_l2``
       side of the crossing
   * - ``bms_reset_sync``, ``bms_sync``, ``bms_clock_gate``, ``bms_sram``
     - wrappers for the reset synchronizer, the level synchronizer, the
       ``ICGx1_ASAP7_75t_L`` clock gate and the ``fakeram7_2048x39`` macro

Instruction classification
==========================

Instructions are fixed 32-bit Power ISA words stored little-endian in the line,
so slot i (0 to 15) is the word ``ev_line[32i+31:32i]``. Only the primary opcode
and the AA and LK bits are decoded. An I-form branch (opcode 18) carries a
24-bit signed word offset and a B-form branch (opcode 16) a 14-bit one. Every
other opcode, including opcode 19 (``bclr``, ``bcctr``, ``bctar``), is not a
direct branch and is ignored.

A direct branch is recordable when it is relative (AA = 0) and its word offset
fits in 18 signed bits, which every B-form offset does. An absolute branch, or an
I-form branch whose offset does not fit, is far. The record keeps the first
three recordable branches in ascending slot order. Its overflow flag is set
when the line holds any direct branch that is not in the record, that is a
fourth recordable branch or any far branch. The front end must then predecode
the line itself.

.. list-table:: Type codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 0
     - empty entry
   * - 1
     - unconditional, I-form, LK = 0 (``b``)
   * - 2
     - unconditional and linking, I-form, LK = 1 (``bl``)
   * - 3
     - conditional, B-form, LK = 0 (``bc``)
   * - 4
     - conditional and linking, B-form, LK = 1 (``bcl``)
   * - 5 to 7
     - never written

Record and prefill formats
==========================

A record holds three 25-bit entries and the overflow flag, 76 data bits in all.
Each entry is a 4-bit slot, a 3-bit type and an 18-bit signed word offset
relative to the branch. Unused entries are all zero. The data bits are split
into a low and a high word of 38 bits, and each word gets its own even parity
bit, so that each 39-bit macro word is checked alone.

The cleared record has three empty entries and the overflow flag set. It is
written by an invalidate, by the initialization sweep and by an eviction while
``CONTROL.record_enable`` is 0, and the read side returns it for a hazard or a
parity error. A cleared record never yields a target, because it tells the
front end to predecode the line.

A prefill beat carries three 95-bit entries, the record's overflow flag and the
epoch of the request. Each entry is the type, the 46-bit word address of the
branch (the 42-bit line address followed by the slot) and the 46-bit word
address of the target. The target is the branch address plus the sign-extended
offset, modulo 2^46. Both are word addresses, so the two low bits of the 48-bit
byte address, which are zero, are not carried. An empty entry is all zero.

Pipeline
========

Write side
----------

Eviction and invalidate transfers are pushed into the eviction buffer in
arrival order, the eviction first when both transfer at one edge. Each entry
holds the kind, the set, the way and, for an eviction, the 512-bit line, whose
register is clock-gated per entry. The buffer absorbs the cycles in which the
write side holds. Counted from the transfer edge t, with an empty buffer and no
hold:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Register
     - Work
   * - t
     - eviction buffer
     - transfer pushed into the buffer
   * - t+1
     - ``pd``
     - buffer head popped, the sixteen slot classifications registered with
       kind, set and way
   * - t+2
     - ``cmp``
     - record and parity formed, bank and macro address registered
   * - t+3
     - macros
     - record written into both macros of its bank

For an invalidate, and for an eviction while ``CONTROL.record_enable`` is 0,
``cmp`` receives the cleared record. ``CONTROL.inject_low`` and
``CONTROL.inject_high`` invert the low and high parity bit of every record that
this pipeline writes, to let the parity check be tested. The sweep is not
affected by them.

A write issues at the edge after it reaches ``cmp`` unless its bank is read at
that edge. The read then wins and the whole write side holds, so ``cmp``,
``pd`` and the buffer pop stop for that edge. Each held edge is counted as a
bank conflict. When the third consecutive hold occurs, ``rf_ready`` is low in
the next cycle, so no request is accepted at the next edge and the write is
held at no more than four consecutive edges.

Read side
---------

Counted from the edge n at which a refill request transfers:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Register
     - Work
   * - n
     - ``rq``
     - set, way, line address and epoch registered, with a flag that the epoch
       differs from that of the previous accepted request
   * - n+1
     - macros, ``ad``
     - both macros of the bank capture the address through the bank decode.
       ``ad`` holds the valid bit, the one-hot bank, the line address, the
       epoch, the set, the way and the hazard flag
   * - n+2
     - ``rd``
     - one-hot AND-OR select of the eight banks' 78-bit outputs
   * - n+3
     - ``ex``
     - parity check of both words and three 46-bit target additions
   * - n+4
     - head or queue
     - beat written into the prefill head register or queue
   * - n+5
     -
     - first edge at which the beat can transfer

The hazard flag is set when the request's set and way match a write that is
still pending in the cycle after edge n, in a buffer entry, in ``pd`` or in
``cmp``. The read then returns the cleared record without a parity check, and
never waits for the write.

The prefill queue holds eight beats, the head register that drives the ``pf_*``
outputs and seven beats behind it. A beat leaving ``ex`` enters the head when
the head is empty or is being taken at that edge and no beat waits in the
queue, so sustained beats do not pass through the queue. A refill request is
accepted only when a place is free for its beat, counting every beat in
flight, so the read side never stalls after the macro access. The credit count
is eight less the valid beats in ``rq``, ``ad``, ``rd``, ``ex``, the queue and
the head, and ``rf_ready`` is registered from the count after each edge.

Throughput and latency
----------------------

One record is written and one is read at every edge as long as the bank
written and the bank read at the same macro edge differ. The condition applies
at the macro edge, not at the ports. A write issues three edges after its eviction
transfers and a read one edge after its request, so with an empty buffer an
eviction at edge t meets a refill at edge t+2 on the banks at edge t+3. Banks
that differ at the ports in each cycle therefore do not avoid conflicts, and
once the write side has slipped the skew between the two ports grows (design
review, finding 1). The sustained workload sends evictions to banks 0 to 3 and
refills to banks 4 to 7, which never meet at any skew. Its run reports the
eviction transfers and the prefill beats taken in 1,000 consecutive cycles
(``bench_evictions_per_kcycle`` and ``bench_refills_per_kcycle``, each at least
1,000) and the longest latency of a refill that met no contention
(``bench_max_refill_latency_cycles``).

The intake raises its readies only while two entries will be free after the
next edge, because an eviction and an invalidate can both transfer at one edge.
With one eviction a cycle one entry is always occupied, so the rate of one a
cycle needs ``EVICTION_DEPTH`` of at least 3. At 2 the intake accepts one
eviction every second cycle.

A refill accepted at edge n can transfer its beat at edge n+5, a latency of five
cycles against the specification's limit of eight cycles without contention
(Statement of Work: Burbot-BMS, Technical Requirements). A credit is taken at
the edge that accepts a request and returns at the edge at which its beat is
taken. Because ``rf_ready`` is registered, the returned credit admits a request
one edge later, so at one refill a cycle the beats in flight after each edge
equal the latency. With ``rf_ready`` requiring one free credit, eight credits
carry one refill a cycle for a latency of at most seven. At the base latency two
credits are spare.

One stage may be added on the read side for timing, as a second expansion
stage. It gives a latency of six, keeps one spare credit at one refill a cycle
and stays within the limit of eight. A second added stage would bring the
latency to seven, the most that eight credits carry at one refill a cycle, with
no credit to spare, so it is not permitted. The planned read side has neither.

Ordering and hazards
--------------------

Writes to one set and way take effect in the order of their transfers. A
refill request that meets a pending write to its set and way, including one
that transferred at the same edge, returns the cleared record. A write that
issued at or before the request's transfer edge is seen by the read, and a
write that transfers after it is not. Reads win over writes in a bank, and the
starvation limit bounds the hold at four edges.

The current epoch is the epoch of the most recently accepted refill request,
0 after reset. When a request accepted at edge n carries a different epoch, the
next edge (the clearing edge) clears the valid bit of every older beat in
``ad``, ``rd``, ``ex`` and the queue. The squash goes by position and never
compares epochs, because an epoch value returns after sixteen changes. The beat
that the head holds after edge n stays on the port until it is taken, because
``pf_valid`` never falls without a transfer, and no beat enters the head at the
clearing edge. If that beat is still in the head after the clearing edge,
``pf_stale`` is set and stays set until it is taken, and the front end discards
it. At the clearing edge the credit count is reloaded from three bits, the
head's next valid bit, the request now in ``ad`` and a request accepted at that
edge, which keeps the epoch, squash and ready loop to one shallow cycle.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Source
   * - ``clk_l2``
     - 1.0 ns (0.9615 ns in the ECO revision)
     - L2 clock, half the core clock. It arrives already divided, as its own
       port on the west edge.
   * - ``clk_reg``
     - 10 ns
     - register-port clock, asynchronous to ``clk_l2``, west edge

The two domains meet only in the register port. The forwarded request level and
the acknowledge level each pass a two-flop synchronizer (``bms_sync``). The held
request fields and the read-data register cross as data qualified by those
levels, and stay unchanged while the level that qualifies them is high.

``rst_l2_n`` and ``rst_reg_n`` are asynchronous, active-low inputs. Each passes a
two-flop synchronizer (``bms_reset_sync``) on its own clock, whose output resets
every control register of that domain synchronously, because the ASAP7 scan
flops have no asynchronous reset. Data registers have no reset. A reset takes
effect at the third edge of its clock after the input falls, and transfers
accepted before that edge are discarded. The synchronizer's output masks the
ready registers of ``ev_ready``, ``inv_ready`` and ``rf_ready``, so the readies
are low from the second edge after the fall and no transfer happens at the
third.

After the ``clk_l2`` reset ends, the initialization sweep writes the cleared
record into all 2,048 words of all sixteen macros in parallel, one address a
cycle. ``ev_ready``, ``inv_ready`` and ``rf_ready`` stay low, and the register
side serves no request, until the sweep has ended.

A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``clk_l2`` alone
     - Records in the write pipeline and accepted refills are lost, the head and
       queue are emptied and ``pf_valid`` falls. The registers return to their
       reset values and the macros are swept. A register access in progress
       is served again once the sweep has ended.
   * - ``clk_reg`` alone
     - The register-port front returns to idle with ``reg_ack`` low. Traffic on
       ``clk_l2`` and the register contents are not affected. A request that is
       still raised is served again as a new request.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk_l2`` at 1.0 ns, ``clk_reg`` at 10 ns
   * - ``shift``
     - 1
     - both at 10 ns

Every clock gate is a ``bms_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_L``
with its test enable (``SE``) driven by ``scan_en``, so every flop and every
macro is clocked in shift. The flow inserts K = 16 scan chains of at most 500
flops each and never mixes the two clock domains on one chain, so no lockup
latches are needed. The chains are first stitched by location after placement.
Once the clock tree exists they are stitched again, each domain's flops ordered
by the leaf clock net that clocks them and by location within that net, so that
a link joins two leaf nets only where one net's flops run out or a chain ends.
Links within one leaf net see almost no skew and need no hold delay. The ``clk_reg`` flops (about 140) form one chain and
the ``clk_l2`` flops share the other fifteen, which allows at most 7,500 of
them. Their count is estimated at about 6,200 with ``EVICTION_DEPTH`` = 4 and
7,200 with 6, most of it in the buffer entries (528 flops each) and the
prefill queue (about 2,000). A return from ``shift`` to ``func`` requires a reset
of both domains.

Memories
========

Bank b (0 to 7) holds ways 2b and 2b+1 of all 1,024 sets in two macros, ``lo``
with the low record word and ``hi`` with the high word. Both macros of a bank
see the same 11-bit address.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Mapping
   * - bank
     - ``way[3:1]``
   * - macro address
     - ``{way[0], set[9:0]}``
   * - ``lo`` word
     - data bits 37 to 0 and the low parity bit
   * - ``hi`` word
     - data bits 75 to 38 and the high parity bit

Each macro is a ``fakeram7_2048x39`` (2,048 words of 39 bits) behind the
``bms_sram`` wrapper. It does one access a cycle, registers its read data inside
and presents it after the edge that captured the address, and a write replaces
the word. Together the sixteen macros hold 1,277,952 bits.

The two macros of a bank are clocked through a clock gate of their own
(``u_bank_gate``), whose enable is the bank's access term, a read or a write
of the bank, which also drives ``ce_in``. The macro's Liberty view charges its
clock energy on every edge, whether ``ce_in`` is high or not, so an idle bank
draws only leakage. The sweep and invalidates write through the same term, and
``scan_en`` opens every gate in shift. In shift the macros are then clocked
with whatever the scan data puts on their enables, so their contents are lost.
A return from ``shift`` to ``func`` requires a reset of both domains, and the
reset starts the sweep, so this is never seen at the ports.

Registers
=========

The register port carries a four-phase request and acknowledge handshake on
``clk_reg`` to sixteen 64-bit register addresses in the ``clk_l2`` domain.
Reads have no side effects and writes set values, so that a request lost in a
``clk_l2`` reset can be served again. The interface document gives the fields,
reset values and access rules.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Address
     - Register
     - Contents
   * - 0
     - ``ID``
     - constant identifier
   * - 1
     - ``CONTROL``
     - record, parity check and error injection enables
   * - 2
     - ``ERROR_STATUS``
     - sticky error bits and the location of the last parity error
   * - 3 to 10
     - counters
     - records written, invalidates, refills, beats, beats squashed, bank
       conflicts, overflows, parity errors
   * - 11 to 15
     - reserved
     - read as 0

Floorplan
=========

The sixteen macros stand upright in one row across the middle of the core, so
that writes enter from a south band and reads leave into a north band. The two
macros of a bank face each other across a pin channel of about 14 um. In its
own orientation the macro has its pins on its west edge, with the read data at
the bottom and the address, controls and clock at the top. The left macro of
each pair is placed R180 and the right one MX, so both have their pins on the
channel, their address, control and clock pins at the bottom next to the south
band, and their read data at the top next to the north band. Banks stand back
to back without a gap, and the outer macros are flush with the core edges,
because a standard-cell row narrower than 14 um gets no tap cell.

Bank 0 is at the west end, and ``lo`` is the left macro of each pair. The row is
16 x 20.33 + 8 x 14 = 437.3 um wide, which at 1.6:1 sets the core to about
437 x 273 um. With the 166.6 um row centred, each band is about 53 um high.

.. list-table:: Nominal macro origins (core coordinates, b = 0 to 7)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - bank b ``lo``
     - 54.66 b
     - 53.35
     - R180
   * - bank b ``hi``
     - 54.66 b + 34.33
     - 53.35
     - MX

The south band holds the intake, eviction buffer, predecode and compaction at
its centre, under the ``ev_line`` pins, which are grouped at the middle of the
south edge. Only the record (78 bits with its bank and address) is broadcast to
the eight bank channels, never the 512-bit line. The request register and the
hazard compare sit beside the intake. The north band holds the bank select at
its centre, then the expansion, the prefill queue and the head register under
the ``pf_*`` pins at the middle of the north edge, and the register file and the
register-port crossing at its west end near the ``reg_*`` pins. The macros block
M1 to M4 only, so the record broadcast and the read data cross the row on M5 to
M7.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - south
     - ``ev_*``, ``inv_*``, ``rf_*``
     - 606
   * - north
     - ``pf_*``
     - 293
   * - west
     - ``clk_l2``, ``clk_reg``, ``rst_l2_n``, ``rst_reg_n``, ``reg_*``
     - 139
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

``clk_l2`` enters at mid-height of the west edge, over the west macro, and so
its pin is on M6. The other west pins lie beside the north band.

Power grid
==========

Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - rails along the standard-cell rows
   * - M5
     - vertical
     - straps over the bands, and over each macro to take its M4 supply pins up
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - sparse straps
   * - M8, M9
     - horizontal, vertical
     - wide mesh that carries the current

The supply is fed at points on M9 that stand for the core tile's bump grid. The
assumed bump pitch is 40 um for each rail, in rows 40 um apart, with VDD and
VSS bumps alternating at 20 um along each row, and a bump pad 16 um wide. The
die then holds 77 bumps of each rail. The M9 straps are 1.6 um wide and
alternate VDD and VSS with a pitch of 10.8 um for each rail, so one or two
straps of a rail pass under each of its pads. Each bump feeds those straps at
three points 6 um apart along them. The feed points are written into the
sign-off configuration by ``scripts/write_power_sources.tcl`` from the
floorplan database.

Clock tree
==========

``clk_l2`` enters at mid-height of the west edge on M6, over the west macro.
The flow's clock-tree hook builds the upper tree in the placed database and
leaves only the leaves under it to the stock tree builder.

- A trunk of two BUFx16f at mid-height takes the clock past the first three
  pin channels to the fourth, about 190 um from the west edge. There a
  repeated branch goes down into the south band and another up into the
  north band.
- In each band a spine runs east to the last channel and west to the first,
  with a tap at every channel it passes and BUFx12f repeaters at most 150 um
  apart. The register file at the west end of the north band is fed from the
  root by a short branch of its own.
- Every sink joins the nearest tap on its own side of the macro row. A tap
  drives up to two buffers: one for the clock gates near it and one for the
  free registers, under which the builder makes a leaf tree of clusters of at
  most 30 sinks within 50 um.
- Each bank's clock gate stands in the bank's pin channel between the two
  macro clock pins, which lie 1.9 um above the bottom of the row, and hangs on
  the channel's south tap directly. Its gated net is a few microns long and
  carries the two 25 fF clock pins, more than an ``ICGx1`` may drive
  (46.08 fF), so the gate is sized up with the others.
- Every other clock gate is an ICGx4 at the centre of its registers. A gate whose
  registers lie on both sides of the row is cloned, so that no gated net
  crosses the row, and a gate of more than 256 registers is split into two.
- Once the leaves exist, the latest sink sets the target, and every tap
  buffer and gate whose latest sink comes earlier gets BUFx4f delay buffers
  of about 18 ps each at its input, as many as fit below the target. The
  macro clock pins are sinks like the flops, balanced at their bank gate.

The tree uses SLVT cells, which make up about 3% of the cells against the cap
of 25%, and the nets that drive its buffers and gates are routed on M6 and
M7, whose resistance is about 40% below that of M4 and M5. The macro clock
pins hang on the same tree as the registers, through their bank gate, so that
the macros are clocked with the registers that launch and capture their data.
The enable of a bank gate is timed at the gate's clock pin, which the clock
reaches one gate delay before the macros.

The farthest sinks, the macro clock pins of bank 7 and the east end of the
south band, lie about 500 um of Manhattan wire from the pin. A repeated stage
of SLVT BUFx12f on M7 covers about 150 um at 0.33 ps/um at the slow corner,
against 0.51 ps/um for LVT cells on M5, so the wire costs about 165 ps. The
tap, the gate and the two or three leaf levels under it add about 150 ps, which
leaves about 35 ps of the 350 ps limit. The plan's estimate of 310 ps did not
count the gate level, and the stock builder with LVT cells on M4 and M5 gave
503 ps.

``clk_reg`` has its own small tree from the builder at the west end of the
north band, which reaches the register-port front, its synchronizers and the
``clk_reg`` reset synchronizer.

Sizes and margins
=================

Figures that rest on the macro's Liberty view are estimates, because the
``fakeram7_2048x39`` model has a typical corner only (0.7 V, 25 C) and is used
unchanged at every corner.

Area and utilization
--------------------

Utilization is the cell and macro area over the core area. The macros take 16 x
3,387 = 54,192 um2 (20.33 x 166.6 um each), which is 45% of a 437 x 273 um core
(119,300 um2). The starting utilization is 50%, fixed at RTL freeze, and the
outline about 1.6:1 (Statement of Work: Burbot-BMS, Technical Requirements).
The estimate is 7,700 um2 of standard cells for about 50,000 cells, and with
that area a 14 um channel gives about 52%. The first synthesis fixes the cell
area A. The channel width c and the band heights are then set so that (54,192 +
A) / (W x W / 1.6) = 50%, with W = 325.3 + 8c. For A = 7,700 um2 this gives c =
15 um and a core of about 445 x 278 um. The eviction buffer moves the size
most, by about 2,000 cells an entry.

.. list-table:: Figures set by later runs
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Planned
     - Measured
   * - standard cells after synthesis
     - about 50,000 in the Statement of Work, corrected to about 21,000
     - 20,861 (commit 6dffc34)
   * - standard-cell area after synthesis
     - about 7,700 um2
     - 3,580 um2 (commit 6dffc34)
   * - cells for each buffer entry
     - about 2,000
     - about 860 (19,357 cells at depth 4, 21,083 at depth 6)
   * - ``EVICTION_DEPTH`` (final)
     - 4 (3 to 6 sustain the rate)
     - 6, the accepted bound nearest the planned size
   * - pin channel width
     - 14 um
     - 14.015 um
   * - core outline
     - about 437 x 273 um
     - 437.40 x 265.95 um (1.64:1), die 439.56 x 268.11 um
   * - die area
     - at most 118,000 um2 from RTL freeze
     - 117,850 um2
   * - utilization after placement with scan
     - 50%
     - 51% (commit b621a41)

The measured cell area is less than half the estimate, so the core keeps the
width that the macro row sets and is made lower, which brings the macros, the
synthesized cells and the taps to 50%. The row sets the width to 16 x 20.33 +
8 x 14.015 = 437.40 um. The macros (54,192 um2), the synthesized cells (3,580
um2) and the taps (about 400 um2) make 58,170 um2, so 50% needs a core of
116,340 um2 and a height of 116,340 / 437.40 = 266.0 um, which rounds to 985
rows of 0.27 um, or 265.95 um. The ratio is then 1.64:1, and a margin of
1.08 um on each side (four rows) gives a die of 439.56 x 268.11 um. The block
holds fewer cells than planned, and nothing is added to reach the planned
size.

The planned size is therefore corrected to about 21,000 synthesized cells
(about 860 an entry at ``EVICTION_DEPTH`` 6), or about 29,000 after routing
with buffers, hold cells and the clock tree. The sign-off limit on cells is
twice the corrected figure, 42,000. The Statement of Work's 50,000 is an
estimate that the full function does not reach (Statement of Work:
Burbot-BMS, Function), and nothing is added or removed to meet it. The die
area at RTL freeze, 439.56 x 268.11 = 117,850 um2, is held by a sign-off goal
of at most 118,000 um2.

RTL freeze
----------

The RTL is frozen at commit 0dc5a0d, with ``EVICTION_DEPTH`` at 6. Synthesis
gives 20,861 cells (3,580 um2). The core is 437.40 x 265.95 um and the die 439.56 x 268.11 um,
as derived above, at 50% starting utilization. From here on an RTL change needs
a reason from a report, a review or a failing test, and the ECO revision
changes no RTL.

Timing budgets
--------------

Every path is checked with 5% OCV on cells and nets, 30 ps of setup
uncertainty (3% of the base period, kept in the ECO) and 8 ps of hold
uncertainty, at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner for hold. Port budgets are fractions of the period outside the block
(Statement of Work: Burbot-BMS, Technical Requirements). Every port is
registered at once inside the block.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 27 27

   * - Ports
     - Outside
     - Inside at 1.0 GHz
     - Inside at 1.04 GHz
   * - ``ev_*``, ``inv_*``, ``rf_*``
     - 40%
     - 570 ps
     - 547 ps
   * - ``pf_*``
     - 50%
     - 470 ps
     - 451 ps
   * - ``reg_*`` (``clk_reg``)
     - 45%
     - 5.2 ns
     - 5.2 ns

The inside figure is the period less the outside delay and the setup
uncertainty (300 ps on ``clk_reg``).

The longest planned path runs from the macro clock through the read access to
``rd``. The macro access is 218 ps in the typical view, taken as 240 ps with a
10% derate (estimate). The farthest read bit then travels about 290 um from its
bank to the select at the centre of the north band and passes two AND-OR
levels. The path comes to about 515 ps, which leaves about 455 ps of the
970 ps available at 1.0 GHz, and about 415 ps at 1.04 GHz, before clock skew.

The record broadcast from ``cmp`` to the macro inputs crosses up to 300 um of
buffered wire and must meet the macro's 50 ps setup (estimate). At the fast
corner the macro inputs need the 50 ps hold of the Liberty view plus 8 ps of
uncertainty and the skew, so about 3,000 hold buffers were expected on the
address, control and write-data nets in the bank channels. The routed base
needs none there, because the broadcast wire alone leaves every macro input at
least 13 ps of hold slack. Its hold buffers serve the scan links and the
eviction port instead (runs/hold-cells.rst). Placed timing at the
slow corner, with scan flops, clock gates, OCV and uncertainty in, must be
within 5% of the period (50 ps) before routing starts.

Repair margins
--------------

The aim is at least +5 ps of setup and of hold in every mode and corner of
both revisions, on top of the uncertainties. The flow repairs setup and hold
to 10 ps on estimated wires at placement, after the tree and at global route.
Once the base is routed, it repairs again on the extracted layout: slew to
the Liberty limit less 20% and setup to 3 ps by threshold swaps, which keep
every wire, then hold to 10 ps with buffers, which are routed in the same
session. The routed hold margin is twice the aim, because that session
reads port paths with the reference registers chosen at global route, up to
4 ps kinder than sign-off, and the wires of the new buffers are estimated
until they are routed. The ECO repairs setup to 6 ps at 961.5 ps, because
its session loads both corners and reads setup up to 0.7 ps kinder than
sign-off, and takes back any swap that brings hold under 5 ps, or under the
base's hold where that is lower.

The estimated wires of the fast corner use per-layer figures fitted to the
extraction of a routed base, and those of the slow corner keep the kit's
figures, which read long wires in congested places closer to extraction.
At placement every wire longer than 130 um is split by a buffer. On M5, at
about 19 ohm/um and 0.15 fF/um, a wire of 130 um has 0.5 x 19 x 0.15 x
130^2 = 24 ps of RC delay of its own, as much as a buffer stage, and such
wires cross the macro row between the bands.

Workload power
--------------

The sustained workload writes one bank and reads another in every cycle. Its
own power, with nothing added for the macros, must stay at or under 30 mW in
the base and 32 mW in the 1.04 GHz revision, whose dynamic power scales with
its clock. Over that steady state release 1.0 drew 61.0 mW, 45.5 mW of it
in the sixteen macros, whose clocks ran in every cycle. With the bank clocks
gated, the twelve macros that a cycle does not access no longer draw
2.69 pJ each, which saves about 32 mW. The power window of sign-off is the
steady state, from edge 2711 to edge 3771 of the workload run, which leaves
out the reset, the initialization sweep, the filling of banks 4 to 7 and
the mixed traffic at its end. The macro figures are estimates, because they
rest on the macro's typical view.

Static IR drop
--------------

The limit is 2% of 0.63 V, or 12.6 mV, on each rail. The drops of the block
and of the levels above it add, so the limit is shared between them
(Statement of Work: Burbot-BMS, Deliverable). The block takes 6.3 mV of each
rail, measured from the M9 feed points, and the parent keeps the other 6.3 mV
for the bumps and its own grid above the block's M9 straps. The specified
case has one read bank and one write bank active with 3 mW in each active
macro (Statement of Work: Burbot-BMS, Technical Requirements).

The macro's Liberty view charges 1.345 pJ on each clock edge, about 2.7 mW
at 1.0 GHz with the clock running, and adds 0.13 mW of leakage (estimates).
With the bank clocks gated, the sustained workload clocks the two macros of
one write bank and the two of one read bank in a cycle and leaves the other
twelve at their leakage. The drop is therefore judged in a sign-off run of its
own, which adds to every macro what brings an idle one to 3 mW (sign-off
setting ``macro_mw``). Every macro then draws at least 3 mW, and the four
active ones more, which bounds the specified case and also the initialization
sweep, in which all sixteen are written. The run takes its power at the slow
corner, whose 0.63 V supply the limit is a share of, so sixteen macros at
3 mW draw 48 mW, about 76 mA, or 0.66 W/mm2 over the 437 x 166.6 um row. The
workload's own power at the typical corner, with nothing added, is the power
figure of the main sign-off run.

The base keeps about 5% of the block's share in reserve for the frozen grid at
1.04 GHz, so its drop must stay at or under 6.0 mV, and the 1.04 GHz revision's
at or under 6.3 mV. The switching current rises by 4% in the ECO revision,
which the reserve covers. Both bounds are goals of the sign-off run of the
IR case.

Clock insertion
---------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Estimate
     - Measured, slow / fast
     - Limit
   * - ``clk_l2`` insertion delay
     - about 315 ps
     - 321.3 / 221.2 ps
     - 350 ps
   * - ``clk_l2`` skew
     -
     - 30.7 / 30.5 ps
     - 80 ps
   * - ``clk_reg`` insertion delay
     - small, one local tree
     - 141.9 / 88.3 ps
     - 350 ps

The measured figures are those of the routed base of commit 2a4c189 with
extracted parasitics, from ``scripts/check_clock_tree.tcl``. The ECO keeps the
tree, and its database gives the same figures.

Both limits hold in both revisions, because the L2 data banks and the fetch
unit balance against this clock (Statement of Work: Burbot-BMS, Technical
Requirements). The tree is designed for the row rather than left to the stock
settings.
