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

![routed base of release 1.1, from the release run of 322e826](runs/layout.png)

## Releases

| Release | Commit | Serves | State |
|---|---|---|---|
| 1.0 | 4fc499f | the first stepping's hand-off | signed off, both revisions (runs/release-4fc499f.rst) |
| 1.1 | 322e826 | a later stepping: bank clock gates, scan chains ordered by leaf clock net | signed off, both revisions (runs/release-322e826.rst) |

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

**RTL freeze** is at commit 0dc5a0d, with `EVICTION_DEPTH` at 6. The core is
437.40 x 265.95 um (1.64:1) and the die 439.56 x 268.11 um, which puts the
macros, the synthesized cells and the taps at 50% of the core. The
specification derives the outline (Sizes and margins). Release 1.1 adds the
eight bank gates after the freeze, because the power report of release 1.0
showed the idle banks' clock power.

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

This is release 1.1, the latest signed-off release. Every figure comes from
the release run of commit 322e826 (runs/release-322e826.rst) unless its row
says otherwise. "Sign-off" is `signoff run signoff/bms.toml --release` on the
routed base (out folder build/signoff/base) and, for the 1.04 GHz revision,
the same with `-D variant=eco` (build/signoff/eco). Timing is at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold.
Release 1.0's figures are in its record and in the table above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Evictions per 1,000 cycles (sustained workload) | 1,000 | 1,000 | sign-off, bench |
| Prefill beats per 1,000 cycles | 1,000 | 1,000 | sign-off, bench |
| Refill latency without contention | at most 8 cycles | 5 cycles | sign-off, bench |
| RTL line and branch coverage | 90% | 100% (278 of 278), 100% (104 of 104) | sign-off, coverage |
| Mutants caught (all, control) | 85%, 70% | 100% of 30, 100% of 20 | sign-off, mutants |
| Cells after synthesis | about 50,000 estimated in the Statement of Work; plan corrected to about 21,000, limit 42,000 | 20,784 at `EVICTION_DEPTH` 6, the bound | sign-off, size |
| Cells after routing (without taps and fill) | | 24,391, of which 1,274 hold buffers | sign-off, placement; `make hold-cells` |
| Utilization (cells, taps and macros over the core) | 50% at RTL freeze | 51.0% | sign-off, placement |
| Core outline | about 1.6:1 | 437.40 x 265.95 um (1.64:1), die 439.56 x 268.11 um | sign-off, placement |
| Die area | at most 118,000 um2 | 117,850 um2 | sign-off, goals |
| Placed setup slack at 1.0 GHz, functional, ideal clocks | within 5% of the period | +24.7 ps | `make check-placed-timing` of commit f616fd5 on the release run's placement |
| Setup slack, slow corner | 0 | +10.3 ps (func) | sign-off, slack |
| Hold slack, every mode and corner | 0 | +2.8 ps (fast corner, func and shift) | sign-off, slack |
| Port registers against the mean clock arrival | 50 ps | 14.1 ps | sign-off, clocks |
| Clock-pin slew at the typical corner | 60 ps | 38.7 ps | sign-off, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass (worst slew 295.6 of 320 ps) | sign-off, electrical |
| Clock insertion delay, `clk_l2`, slow / fast, macro clock pins counted | 350 ps | 313.2 / 215.8 ps | `make check-clock-tree` |
| Clock skew, `clk_l2`, slow / fast | 80 ps | 33.6 / 33.4 ps | `make check-clock-tree` |
| Bank clock gates | `ICGx2` or larger | 8 x `ICGx4_ASAP7_75t_SL`, 51.2 to 51.4 fF, enable setup +100.8 ps or more (slow), hold +154.8 ps or more (fast) | `make check-clock-tree` |
| SLVT share of cells | at most 25% | 4.65% | `make check-vt-share` |
| Power of the sustained workload, steady state | at most 30 mW | 28.1 mW, of which the macros 13.0 mW (estimate) | sign-off, power |
| Static IR drop per rail, specification's case | 2% | 0.69%, every macro at 3 mW or more (estimate) | `make ir-case-base` |
| DRC, LVS | clean | clean | sign-off, drc and lvs |
| Scan shift through all 16 chains | pass | pass | `make check-scan-shift` |
| No unknown control output after reset (four-state) | pass | pass | `make check-xprop` |
| 1.04 GHz ECO: setup and hold slack at 961.5 ps | 0 | +1.0 ps, +2.8 ps | ECO sign-off, slack |
| 1.04 GHz ECO: instances touched, SLVT share | at most 3%, at most 25% | 44 (0.18%, threshold swaps), 4.74%; tree, grid, pins and macros unchanged | `make eco`, ECO sign-off, frozen |
| 1.04 GHz ECO: workload power, static IR drop | at most 32 mW, 2% | 29.1 mW (macros 13.4 mW), 0.71% in the specification's case | ECO sign-off, power; `make ir-case-eco` |

## Known weaknesses

- **Size.** The Statement of Work estimates about 50,000 cells. The full
  function gives about 20,800 after synthesis with the eviction buffer at its
  largest accepted depth of 6, about 860 cells an entry against the estimate
  of 2,000, and 24,391 after routing in release 1.1. The plan is corrected to
  about 21,000 synthesized cells and the locked limit is 42,000. Nothing was
  added to reach the estimate.
- **Thin margins.** Both revisions of release 1.1 pass hold by 2.8 ps at the
  fast corner, on the write data of a macro, and its 1.04 GHz revision passes
  setup by 1.0 ps, on `rf_valid` into the prefill queue's ready register.
  The ECO aims for 5 ps, but sizing that path needs a detailed route, which
  on this base stops with DRT-1231 unless every signal net is routed again
  (runs/eco-1.1.rst). The flow's estimated stages read hold up to 26 ps
  kinder than the extracted layout near the limit, and the flow repairs to
  10 ps (runs/timer-compare.rst).
- **Hold cells.** Release 1.1 has 1,274 hold buffers, 383 of them on scan
  links, against 5,587 and 4,962 in release 1.0. The largest group, 769,
  serves the `ev_line` inputs, whose entry registers are clocked about 50 ps
  after the mean arrival that their input delay counts from
  (runs/hold-cells.rst).
- **SRAM clocks in release 1.0.** Its sixteen macro clocks are not gated, so
  45.5 of the 61.0 mW of the workload's steady state is the macros. Release
  1.0 stays the first stepping's hand-off with that power.
- **Timing models.** The Liberty models leave the 5% OCV derate out of their
  input setup checks and are up to 21.8 ps optimistic there
  (runs/handoff-views.rst). The integration notes ask the parent to keep
  25 ps of its input budgets in reserve.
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
| flow/ | ORFS configuration and the project's hooks: synthesis, floorplan, pins, power grid, scan, placement repair, clock tree, routing, slew repair on the routed layout, hand-off views |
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
| `make handoff-check` | reads every view back in fresh sessions; `handoff-check-fault` must see a truncated abstract fail |
| `make pin-table` | writes doc/pin_table.rst from the routed base |
| `make signoff` | every stage from a clean checkout, both revisions, their views, sign-off with `--release`, the IR case of each revision and the own checks with their planted faults |
| `make signoff-record` | renews the sign-off record of both revisions in a run of its own (`--record` cannot be combined with `--release`) |
| `make hold-cells` | counts the hold cells of the routed base by the class of endpoint that they serve |
| `make ir-case-base`, `make ir-case-eco` | the specification's IR case: sign-off's power and ir checks alone, with every macro brought to at least 3 mW |
| `make checks`, `make check-scan-shift`, `make check-floorplan`, `make check-placed-timing` | the project's own checks; each has a `-fault` twin that must see it fail |

## Open items

[signoff/pending](signoff/pending) is empty: both releases pass sign-off in
both revisions. What is still open:

- The 1.04 GHz revision of release 1.1 closes with 1.0 ps of setup slack,
  under the 5 ps that the ECO aims for (see Known weaknesses).
- The wider repair margins, once the slew repair on the routed layout checks
  its own result and steps further than one Vt where one step is short. The
  trial of commit ab384ec (30 ps of hold and 20 ps of setup) failed sign-off
  on one slew pin (runs/build-ab384ec.rst). The flow now repairs setup to
  10 ps.
- The timing models' input setup arcs leave out the OCV derate
  (runs/handoff-views.rst).
- The placed functional setup slack is measured by `make check-placed-timing`,
  which `make signoff` runs from commit f616fd5 on. The release run of
  322e826 predates it, so its figure comes from that check run afterwards on
  that run's placement (+24.7 ps at 1.0 GHz, ideal clocks, scan links set
  aside).
