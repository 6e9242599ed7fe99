# Burbot-BMS

`bms` is the L2 predecode branch metadata store of a server CPU core. When the
L1 instruction cache evicts a line, the block predecodes its sixteen
instructions and keeps a 78-bit record of the first three direct branches for
every line of the 1 MB L2. When an instruction refill hits in the L2, it reads
the record, checks its parity, expands the branch offsets into full targets and
offers them to the branch target buffer as one prefill beat. It is a flat
ASAP7 block with sixteen `fakeram7_2048x39` macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks. The base revision runs
at 1.0 GHz at the slow corner, and the 1.04 GHz revision is made from it by a
timing ECO on the routed database.

![routed base of release 1.2, from the release run of 0064e2b](runs/layout.png)

## Releases

| Release | Commit | Serves | State |
|---|---|---|---|
| 1.0 | 4fc499f | the first stepping's hand-off | signed off, both revisions (runs/release-4fc499f.rst) |
| 1.1 | 322e826 | a later stepping, replaced by 1.2: bank clock gates, scan chains ordered by leaf clock net | signed off, both revisions (runs/release-322e826.rst) |
| 1.2 | 0064e2b | the later stepping, replacing 1.1: margins in both revisions, derated timing models | signed off, both revisions (runs/release-0064e2b.rst) |

Release 1.0 is commit 4fc499f. `make signoff` in a clean clone of that
commit, on 8 threads, rebuilt both revisions from the RTL and gave

    SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `--release`, and every own check passed and failed on its planted fault
as it must (runs/release-4fc499f.rst). Release 1.0 stays the first
stepping's hand-off and builds from its commit. Its test command `make ci`
fails at that commit, because its bench run asked for the die-area goal,
which only a layout can measure; commit 3f6c9b1 leaves the goals to `make
signoff`.

Release 1.1 is commit 322e826. It changes nothing that is seen at the
functional ports. Each bank's two macros are clocked through a clock gate of
their own, enabled by the bank's access term, and the scan chains are
stitched again after the clock tree, by leaf clock net and location, so the
chain order at the scan ports differs from release 1.0. The outline, pins,
macro placement, power grid and port constraints are those of release 1.0,
and its 1.04 GHz revision is made by the timing ECO on the release 1.1 base.
`make signoff` in a clean clone of 322e826, on 8 threads, gave

    SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `--release`, and every own check passed and failed on its planted fault
as it must (runs/release-322e826.rst). The hand-off views of both revisions
of release 1.1 come from that run. runs/signoff.csv holds the `--record`
runs of the working builds that the release run reproduced exactly (the
same netlists and reports), and the release run's record check passed
against it. `.ci/run` with an empty HOME passes in a clean clone of 322e826.
The first release attempt, at commit c46d744, failed (runs/release-c46d744.rst).

Release 1.2 is commit 0064e2b. It keeps release 1.1's RTL, outline, pins,
macros, grid, port constraints and clock structure, and changes the flow and
the views. The fast corner's estimated wires are fitted to extraction, the
placement repair splits wires over 130 um, a last stage of the base repairs
slew, setup and hold on the extracted layout of the routed base, and the ECO
routes again the nets whose wire ends stopped its router with DRT-1231, so
it can size as well as swap. The timing models carry the block's derates,
with a max and a min library per corner. `make signoff` in a clean clone of 0064e2b,
on 8 threads, gave

    SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `--release`, with setup and hold slack of at least +5 ps in every mode
and corner of both revisions. The IR case of each revision, the placed
timing check and every own check passed and failed on its planted fault as
they must, and both revisions' views were written, read back and compared
(runs/release-0064e2b.rst). runs/signoff.csv holds the `--record` runs of
the working build, which the release run reproduced exactly, and the
release run's record check passed against it. `.ci/run` with an empty HOME
passes in a clean clone of 0064e2b. Release 1.2 replaces release 1.1 as the
later stepping's hand-off. Release 1.1 stays buildable from its commit: its
flow, rebuilt from commit 44f5a7b, gave its base again with the same slack
(build E, runs/build-1.2.rst).

**RTL freeze** is at commit 0dc5a0d, with `EVICTION_DEPTH` at 6. The core is
437.40 x 265.95 um (1.64:1) and the die 439.56 x 268.11 um, which puts the
macros, the synthesized cells and the taps at 50% of the core. The
specification derives the outline (Sizes and margins). Release 1.1 adds the
eight bank gates after the freeze, because the power report of release 1.0
showed the idle banks' clock power.

## Release 1.2 against release 1.1

Release 1.1's figures come from its release run (runs/release-322e826.rst),
release 1.2's from the release run of commit 0064e2b
(runs/release-0064e2b.rst), except the hold buffers, which `make hold-cells`
counted on the working build that the release run reproduced
(runs/build-1.2.rst). Slack is the worst of every mode and corner that
sign-off times, setup at the slow corner and hold at the fast corner.
The arc difference is the largest difference between a timing model and the
block's own derated timing over every port group, slow and fast corner
(`make handoff-check`). Power and drop are estimates, because the macro has
a typical view only.

| Figure | Release 1.1, base | Release 1.2, base | Release 1.1, 1.04 GHz | Release 1.2, 1.04 GHz |
|---|---|---|---|---|
| Setup slack (ps), worst endpoint | +10.3, `rf_valid` to `u_prefill_queue.rf_ready` | +20.7, `pf_ready` to `clock_gate_clone_10/ENA` | +1.0, `rf_valid` to `u_prefill_queue.rf_ready` | +5.8, `u_compact.cmp_hi[20]` |
| Hold slack (ps), worst endpoint | +2.8, write data of a macro | +10.0, `u_read_select.rd_line_addr[30]` | +2.8, write data of a macro | +9.9, `ev_valid` to `u_intake.entry_kind[2]` |
| Hold buffers (on scan links) | 1,274 (383) | 1,108 (394) | 1,274 (383) | 1,108 (394) |
| Instances after routing, taps and fill left out | 24,407 | 24,273 | 24,407 | 24,273 |
| Nets routed again by the ECO | | | 0 | 0 |
| ECO instances touched, SLVT share | | | 44 (0.18%), 4.74% | 16 (0.07%), 4.60% |
| Workload power, steady state (mW) | 28.1, macros 13.0 | 28.2, macros 13.0 | 29.1, macros 13.4 | 29.2, macros 13.4 |
| Static IR drop, specification's case | 0.69% | 0.66% | 0.71% | 0.68% |
| `clk_l2` insertion / skew, slow (ps) | 313.2 / 33.6 | 323.6 / 34.6 | tree frozen | tree frozen |
| Timing models against the derated block | 23.3 ps optimistic (`ev_valid` setup, slow) | within 0.1 ps a group, 0.2 ps a port | 23.3 ps optimistic | within 0.1 ps a group, 0.2 ps a port |

## Release 1.1 against release 1.0

Each release's figures come from its own release run (runs/release-4fc499f.rst,
runs/release-322e826.rst), except where the last column names another run.
The workload power is the workload's own power over its steady state
(evictions to banks 0 to 3, refills to banks 4 to 7), with no macro power
added. Release 1.0's power was measured again over that window on the
databases of its release run (runs/build-a702faf.rst). The IR drop is the
specification's case, with every macro brought to at least 3 mW. Power and
drop are estimates, because the macro has a typical view only.

| Figure | Release 1.0, base | Release 1.1, base | Release 1.0, 1.04 GHz | Release 1.1, 1.04 GHz | Source |
|---|---|---|---|---|---|
| Workload power (mW) | 61.0, macros 45.5 | 28.1, macros 13.0 | 63.3, macros 47.2 | 29.1, macros 13.4 | sign-off, power |
| Static IR drop, specification's case | 0.68% | 0.69% | 0.71% | 0.71% | sign-off, ir; `make ir-case-base`, `make ir-case-eco` for release 1.1 |
| Instances after routing (taps and fill left out) | 28,890 | 24,407 | 28,890 | 24,407 | ECO report |
| Hold buffers (on scan links) | 5,587 (4,962) | 1,274 (383) | 5,587 (4,962) | 1,274 (383) | `make hold-cells` on each release run's base; the ECOs add none |
| Scan links across leaf clock nets | 5,935 | 536 | 5,935 | 536 | `make hold-cells` |
| Setup / hold slack (ps) | +21.5 / +5.4 | +10.3 / +2.8 | +11.1 / +5.4 | +1.0 / +2.8 | sign-off, slack |
| `clk_l2` insertion / skew, slow, macro clock pins counted (ps) | 321.3 / 30.7 | 313.2 / 33.6 | tree frozen | tree frozen | `make check-clock-tree` |
| SLVT share | 3.62% | 4.65% | 3.62% | 4.74% | `make check-vt-share`, ECO report |
| ECO instances touched | | | 14 (0.05%) | 44 (0.18%) | ECO report, sign-off goal |

## Targets and results

This is release 1.2. Every figure comes from the release run of commit 0064e2b (runs/release-0064e2b.rst) unless its row says
otherwise. "Sign-off" is `signoff run signoff/bms.toml --release` on the
routed base (out folder build/signoff/base) and, for the 1.04 GHz revision,
the same with `-D variant=eco` (build/signoff/eco). Timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold.
Earlier releases' figures are in their records and in the tables above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Evictions per 1,000 cycles (sustained workload) | 1,000 | 1,000 | sign-off, bench |
| Prefill beats per 1,000 cycles | 1,000 | 1,000 | sign-off, bench |
| Refill latency without contention | at most 8 cycles | 5 cycles | sign-off, bench |
| RTL line and branch coverage | 90% | 100% (278 of 278), 100% (104 of 104) | sign-off, coverage |
| Mutants caught (all, control) | 85%, 70% | 100% of 30, 100% of 20 | sign-off, mutants |
| Cells after synthesis | about 50,000 estimated in the Statement of Work; plan corrected to about 21,000, limit 42,000 | 20,784 at `EVICTION_DEPTH` 6, the bound | sign-off, size |
| Cells after routing (without taps and fill) | | 24,257, of which 1,108 hold buffers | sign-off, placement; `make hold-cells` |
| Utilization (cells, taps and macros over the core) | 50% at RTL freeze | 51.0% | sign-off, placement |
| Core outline | about 1.6:1 | 437.40 x 265.95 um (1.64:1), die 439.56 x 268.11 um | sign-off, placement |
| Die area | at most 118,000 um2 | 117,850 um2 | sign-off, goals |
| Placed setup slack at 1.0 GHz, functional, ideal clocks | within 5% of the period | -28.1 ps | `make check-placed-timing` |
| Setup slack, slow corner | 0 | +20.7 ps (func) | sign-off, slack |
| Hold slack, every mode and corner | 0 | +10.0 ps (fast corner, func and shift) | sign-off, slack |
| Port registers against the mean clock arrival | 50 ps | 14.5 ps | sign-off, clocks |
| Clock-pin slew at the typical corner | 60 ps | 40.2 ps | sign-off, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass (worst slew 301.5 of 320 ps) | sign-off, electrical |
| Clock insertion delay, `clk_l2`, slow / fast, macro clock pins counted | 350 ps | 323.6 / 224.3 ps | `make check-clock-tree` |
| Clock skew, `clk_l2`, slow / fast | 80 ps | 34.6 / 32.2 ps | `make check-clock-tree` |
| Bank clock gates | `ICGx2` or larger | 8 x `ICGx4_ASAP7_75t_SL`, 51.2 to 51.4 fF, enable setup +131.4 ps or more (slow), hold +163.2 ps or more (fast) | `make check-clock-tree` |
| SLVT share of cells | at most 25% | 4.57% | `make check-vt-share` |
| Power of the sustained workload, steady state | at most 30 mW | 28.2 mW, of which the macros 13.0 mW (estimate) | sign-off, power |
| Static IR drop per rail, specification's case | 2% | 0.66%, every macro at 3 mW or more (estimate) | `make ir-case-base` |
| DRC, LVS | clean | clean | sign-off, drc and lvs |
| Scan shift through all 16 chains | pass | pass | `make check-scan-shift` |
| No unknown control output after reset (four-state) | pass | pass | `make check-xprop` |
| Timing models against the block's derated timing, every port group, both corners | within 5 ps (the project's own aim) | within 0.1 ps a group, 0.2 ps a port (base), within 0.1 ps a group, 0.2 ps a port (1.04 GHz) | `make handoff-check` |
| 1.04 GHz ECO: setup and hold slack at 961.5 ps | 0 | +5.8 ps, +9.9 ps | ECO sign-off, slack |
| 1.04 GHz ECO: instances touched, SLVT share | at most 3%, at most 25% | 16 (0.07%, threshold swaps), 4.60%; tree, grid, pins and macros unchanged | `make eco`, ECO sign-off, frozen |
| 1.04 GHz ECO: workload power, static IR drop | at most 32 mW, 2% | 29.2 mW (macros 13.4 mW), 0.68% in the specification's case | ECO sign-off, power; `make ir-case-eco` |

## Known weaknesses

- **Size.** The Statement of Work estimates about 50,000 cells. The full
  function gives about 20,800 after synthesis with the eviction buffer at its
  largest accepted depth of 6, about 860 cells an entry against the estimate
  of 2,000, and 24,391 after routing in release 1.1. The plan is corrected to
  about 21,000 synthesized cells and the locked limit is 42,000. Nothing was
  added to reach the estimate.
- **Margins.** Release 1.2 passes setup by +20.7 ps and hold by +10.0 ps
  in the base, and by +5.8 ps and +9.9 ps in the 1.04 GHz revision. The
  flow's estimated stages still read the fast corner up to 10.8 ps kinder
  than extraction after the tree (runs/estimate-compare.rst), which the
  routed repair takes up. The placed check reads -28.1 ps, against +24.7 ps
  in release 1.1, and the repair after the tree recovers it
  (runs/build-1.2.rst).
- **Hold cells.** Release 1.2 has 1,108 hold buffers, 394 of them on scan
  links, against 1,274 and 383 in release 1.1. The largest group, 564,
  serves the `ev_line` inputs, whose entry registers are clocked about 40 ps
  after the mean arrival that their input delay counts from
  (runs/build-1.2.rst, runs/hold-cells.rst).
- **SRAM clocks in release 1.0.** Its sixteen macro clocks are not gated, so
  45.5 of the 61.0 mW of the workload's steady state is the macros. Release
  1.0 stays the first stepping's hand-off with that power.
- **Timing models.** Release 1.2's models carry the block's derates through
  a generator that rewrites the written model (runs/timing-models.rst). The
  generator and the check time the block with the same procedures in
  separate sessions, so an error common to both would not be seen. The
  models of releases 1.0 and 1.1 leave the derates out and need the 25 ps
  input reserve of the integration notes.
- **Fitted wires.** The fast corner's wire figures in
  flow/scripts/layer_rc.tcl come from a fit to one build whose exact
  settings were not kept. `make layer-fit` repeats the fit within 3% in C,
  and within 4% in R except on M4 and M7 (15% and 19%)
  (runs/estimate-compare.rst).
- **Macro model.** The macro has a typical view only, used at every corner, so
  every figure on a path through a macro pin, and the power, is an estimate.

The block is flat, so the flat timing across a hierarchy that the Statement of
Work asks of hierarchical designs does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and its reference model |
| constraints/ | SDC by clock and interface, one top file per mode (func, shift) and the flow's |
| flow/ | ORFS configuration and the project's hooks: synthesis, floorplan, pins, power grid, scan, placement repair, clock tree, routing, repair on the routed layout, hand-off views |
| eco/ | the timing ECO to 1.04 GHz on the routed base |
| signoff/ | sign-off configuration, the specification's locked limits and the pending list |
| scripts/ | the project's own checks for what sign-off does not measure, and the hand-off and analysis scripts |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs, their records and the layout picture |

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and the
installed sign-off command `signoff`, which judges the design. Only
`SIGNOFF PASS` from `signoff run signoff/bms.toml` is sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through global placement with its constraint checks, the early sign-off run and the floorplan check. The goals, throughput included, are judged by the whole run in `make signoff`, since the die-area goal needs the routed layout |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages of the base, to GDS |
| `make eco` | the timing ECO to 1.04 GHz on a copy of the routed base |
| `make handoff` | the base to GDS, the ECO, then the views of both revisions in build/handoff/base and build/handoff/eco |
| `make handoff-views` | the views alone, from the databases already built |
| `make handoff-check` | reads every view back in fresh sessions and compares every port group of the timing models with the block's derated timing; `handoff-check-fault` must see a truncated abstract fail and `handoff-check-arcs-fault` a model without the derates |
| `make layer-fit` | fits per-layer wire resistance and capacitance to the routed base's extraction, the source of the fast corner's estimate figures |
| `make pin-table` | writes doc/pin_table.rst from the routed base |
| `make signoff` | every stage from a clean checkout, both revisions, their views, sign-off with `--release`, the IR case of each revision and the own checks with their planted faults |
| `make signoff-record` | renews the sign-off record of both revisions in a run of its own (`--record` cannot be combined with `--release`) |
| `make hold-cells` | counts the hold cells of the routed base by the class of endpoint that they serve |
| `make ir-case-base`, `make ir-case-eco` | the specification's IR case at the slow corner: sign-off's power, ir and goals checks, with every macro brought to at least 3 mW and the drop held to the block's share (6.0 mV base, 6.3 mV 1.04 GHz) |
| `make checks`, `make check-scan-shift`, `make check-floorplan`, `make check-placed-timing` | the project's own checks; each has a `-fault` twin that must see it fail |

## Open items

[signoff/pending](signoff/pending) is empty: every release passes sign-off in
both revisions. What is still open:

- The routed repair's second detailed route does not route again the nets
  whose wire ends are cut over a pin, which stopped the ECO's router with
  DRT-1231 (runs/drt-1231.rst). It did not stop in any build of release 1.2,
  and the ECO does take that step.
- The ECO's sizing round and its incremental route were run on release
  1.1's base (runs/drt-1231.rst). On release 1.2's base the threshold swaps
  reach the 5 ps margin, so the release run does not size.
- The slew repair's further step (LVT to SLVT, timed again) has not met a
  pin that needed it: release 1.2 swapped one driver once. The pre-route
  repair margins stay at 10 ps, since the routed repair reaches the hold aim.
- The fast corner's fitted wire figures come from release 1.1's flow. On
  release 1.2's base the fit moves C by up to 12% on M5 and 8% on M7, which
  carry 3% of the routed length, and they were not refitted
  (runs/estimate-compare.rst).
- With `scan_en` at 1, OpenSTA drops the rising clock arc of the kit's clock
  gates, so a parent timing `bms_shift.sdc` with the kit's own Liberty leaves
  the registers behind gates untimed (runs/timing-models.rst).
