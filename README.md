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

![routed base of release 1.3, from its working build G, which the release run of 84bc6b0 reproduced](runs/layout.png)

## Releases

| Release | Commit | Serves | State |
|---|---|---|---|
| 1.0 | 4fc499f | the first stepping's hand-off | signed off, both revisions (runs/release-4fc499f.rst) |
| 1.1 | 322e826 | a later stepping, replaced by 1.2: bank clock gates, scan chains ordered by leaf clock net | signed off, both revisions (runs/release-322e826.rst) |
| 1.2 | 0064e2b | a later stepping, replaced by 1.3: margins in both revisions, derated timing models | signed off, both revisions (runs/release-0064e2b.rst) |
| 1.3 | 84bc6b0 | the later stepping, replacing 1.2: readies low in the cycle before a `clk_l2` reset acts, `scan_en` timed with its documented budget, IR case at 0.63 V | signed off, both revisions (runs/release-84bc6b0.rst) |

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

Release 1.3 is commit 84bc6b0. Releases 1.0 to 1.2 keep `ev_ready`,
`inv_ready` and `rf_ready` high in the cycle before the edge at which a
`clk_l2` reset acts, so a transfer at that edge is taken and lost with the
reset, against the Statement of Work's rule that no port accepts a transfer
while the logic behind it is in reset. In release 1.3 the synchronized reset
masks the three ready registers, so the readies are low from the second edge
after `rst_l2_n` falls. The flow now times `scan_en` with 4.0 ns outside the
block, as documented, where it used 400 ps, and the IR case is judged at the
slow corner's 0.63 V and held to the block's share of the drop. The base was
made again by a new run, since RTL and constraints changed, and the 1.04 GHz
revision by the timing ECO on it. `make signoff` in a clean clone of
84bc6b0, on 8 threads, gave

    SIGNOFF PASS bms-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bms-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with `--release`. The IR case of each revision passed its goal on the
block's share of the drop, the placed timing check and every own check
passed and failed on its planted fault as they must, and both revisions'
views were written, read back and compared (runs/release-84bc6b0.rst). The
release run reproduced the working build G exactly, whose `--record` runs
are in runs/signoff.csv (runs/build-1.3.rst). `.ci/run` with an empty HOME
passed in clean clones of 730fc91 and 1b42268, which build as 84bc6b0 does. Release 1.3 replaces
release 1.2 as the later stepping's hand-off.

**RTL freeze** is at commit 0dc5a0d, with `EVICTION_DEPTH` at 6. The core is
437.40 x 265.95 um (1.64:1) and the die 439.56 x 268.11 um, which puts the
macros, the synthesized cells and the taps at 50% of the core. The
specification derives the outline (Sizes and margins). Release 1.1 adds the
eight bank gates after the freeze, because the power report of release 1.0
showed the idle banks' clock power.

## Release 1.3 against release 1.2

Release 1.2's figures come from its release run (runs/release-0064e2b.rst),
release 1.3's from its release run (runs/release-84bc6b0.rst), except the
hold buffers, which `make hold-cells` counted on the working build G that
the release run reproduced (runs/build-1.3.rst).
Slack is the worst of every mode and corner that sign-off times, setup at the
slow corner and hold at the fast corner. Drops are given in mV and as a share
of 0.63 V. Release 1.2 judged the IR case with the typical corner's power.
Power and drop are estimates, because the macro has a typical view only.

| Figure | Release 1.2, base | Release 1.3, base | Release 1.2, 1.04 GHz | Release 1.3, 1.04 GHz |
|---|---|---|---|---|
| Readies in the cycle before a `clk_l2` reset acts | high (`test=reset_l2` fails on the locked model) | low | high | low |
| `scan_en` maximum input delay in the flow | 400 ps | 4.0 ns | 400 ps | 4.0 ns |
| Setup slack (ps), worst endpoint | +20.7, `pf_ready` to `clock_gate_clone_10/ENA` | +15.4, `rf_valid` to `u_read_request.request_gate.gate/ENA` | +5.8, `u_compact.cmp_hi[20]` | +8.4, `u_compact.cmp_hi[6]` |
| Hold slack (ps), worst endpoint | +10.0, `u_read_select.rd_line_addr[30]` | +9.9, `u_read_select.rd_line_addr[20]` | +9.9, `ev_valid` to `u_intake.entry_kind[2]` | +6.8, scan link `u_prefill_queue.ready` to `u_banks.hold_count[1]` |
| Hold buffers (on scan links) | 1,108 (394) | 1,023 (386) | 1,108 (394) | 1,023 (386) |
| Instances after routing, taps and fill left out | 24,273 | 24,138 | 24,273 | 24,138 |
| ECO instances touched, SLVT share | | | 16 (0.07%), 4.60% | 33 (0.14%: 32 swaps, 1 sized), 3.88% |
| Nets routed again by the ECO (sign-off, frozen) | | | 0 | 20 |
| Workload power, steady state (mW) | 28.2, macros 13.0 | 28.2, macros 13.0 | 29.2, macros 13.4 | 29.2, macros 13.4 |
| Static IR drop, specification's case | 4.59 mV (0.73%), typical corner | 5.28 mV (0.84%), slow corner | 4.75 mV (0.75%), typical corner | 5.46 mV (0.87%), slow corner |
| Static IR drop at the workload's power, typical corner | | 5.32 mV (0.84%) | | 5.51 mV (0.87%) |
| `clk_l2` insertion / skew, slow (ps) | 323.6 / 34.6 | 319.6 / 37.2 | tree frozen | tree frozen |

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
| Static IR drop, specification's case, typical corner's power | 4.77 mV (0.76% of 0.63 V) | 4.81 mV (0.76%) | 4.96 mV (0.79%) | 4.98 mV (0.79%) | sign-off, ir; `make ir-case-base`, `make ir-case-eco` for release 1.1 |
| Instances after routing (taps and fill left out) | 28,890 | 24,407 | 28,890 | 24,407 | ECO report |
| Hold buffers (on scan links) | 5,587 (4,962) | 1,274 (383) | 5,587 (4,962) | 1,274 (383) | `make hold-cells` on each release run's base; the ECOs add none |
| Scan links across leaf clock nets | 5,935 | 536 | 5,935 | 536 | `make hold-cells` |
| Setup / hold slack (ps) | +21.5 / +5.4 | +10.3 / +2.8 | +11.1 / +5.4 | +1.0 / +2.8 | sign-off, slack |
| `clk_l2` insertion / skew, slow, macro clock pins counted (ps) | 321.3 / 30.7 | 313.2 / 33.6 | tree frozen | tree frozen | `make check-clock-tree` |
| SLVT share | 3.62% | 4.65% | 3.62% | 4.74% | `make check-vt-share`, ECO report |
| ECO instances touched | | | 14 (0.05%) | 44 (0.18%) | ECO report, sign-off goal |

## Targets and results

This is release 1.3. Every figure comes from the release run of commit 84bc6b0 (runs/release-84bc6b0.rst) unless its row says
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
| Cells after synthesis | about 50,000 estimated in the Statement of Work; plan corrected to about 21,000, limit 42,000 | 20,888 at `EVICTION_DEPTH` 6, the bound | sign-off, size |
| Cells after routing (without taps and fill) | | 24,122, of which 1,023 hold buffers | sign-off, placement; `make hold-cells` on build G |
| Utilization (cells, taps and macros over the core) | 50% at RTL freeze | 50.9% | sign-off, placement |
| Core outline | about 1.6:1 | 437.40 x 265.95 um (1.64:1), die 439.56 x 268.11 um | sign-off, placement |
| Die area | at most 118,000 um2 | 117,850 um2 | sign-off, goals |
| Placed setup slack at 1.0 GHz, functional, ideal clocks | within 5% of the period | +0.6 ps | `make check-placed-timing` |
| Setup slack, slow corner | 0 | +15.4 ps (func) | sign-off, slack |
| Hold slack, every mode and corner | 0 | +9.9 ps (fast corner, func and shift) | sign-off, slack |
| Port registers against the mean clock arrival | 50 ps | 14.6 ps | sign-off, clocks |
| Clock-pin slew at the typical corner | 60 ps | 48.4 ps | sign-off, clocks |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass (worst slew 302.1 of 320 ps) | sign-off, electrical |
| Clock insertion delay, `clk_l2`, slow / fast, macro clock pins counted | 350 ps | 319.6 / 217.3 ps | `make check-clock-tree` |
| Clock skew, `clk_l2`, slow / fast | 80 ps | 37.2 / 29.3 ps | `make check-clock-tree` |
| Bank clock gates | `ICGx2` or larger | 8 x `ICGx4_ASAP7_75t_SL`, 51.2 to 51.4 fF, enable setup +179.6 ps or more (slow), hold +157.7 ps or more (fast) | `make check-clock-tree` |
| SLVT share of cells | at most 25% | 3.83% | `make check-vt-share` |
| Power of the sustained workload, steady state | at most 30 mW | 28.2 mW, of which the macros 13.0 mW (estimate) | sign-off, power |
| Static IR drop per rail, specification's case, slow corner | 2% of 0.63 V (12.6 mV), of which the block takes 6.3 mV; 6.0 mV for the base | 5.28 mV (0.84% of 0.63 V), every macro at 3 mW or more (estimate) | `make ir-case-base`, goal |
| Static IR drop per rail at the workload's own power, typical corner | 6.0 mV | 5.32 mV (0.84% of 0.63 V) | sign-off, ir and goal |
| DRC, LVS | clean | clean | sign-off, drc and lvs |
| Scan shift through all 16 chains | pass | pass | `make check-scan-shift` |
| No unknown control output after reset (four-state) | pass | pass | `make check-xprop` |
| Timing models against the block's derated timing, every port group, both corners | within 5 ps (the project's own aim) | within 0.1 ps a group, 0.2 ps a port, both revisions | `make handoff-check` |
| 1.04 GHz ECO: setup and hold slack at 961.5 ps | 0 | +8.4 ps, +6.8 ps | ECO sign-off, slack |
| 1.04 GHz ECO: instances touched, SLVT share | at most 3%, at most 25% | 33 (0.14%: 32 threshold swaps, 1 cell sized up), 3.88%; tree, grid, pins and macros unchanged | `make eco`, ECO sign-off, frozen |
| 1.04 GHz ECO: workload power, static IR drop | at most 32 mW; the block's 6.3 mV | 29.2 mW (macros 13.4 mW); 5.46 mV (0.87% of 0.63 V) in the specification's case at the slow corner, 5.51 mV at the workload's power | ECO sign-off, power, ir and goals; `make ir-case-eco` |

## Known weaknesses

- **Size.** The Statement of Work estimates about 50,000 cells. The full
  function gives about 20,800 after synthesis with the eviction buffer at its
  largest accepted depth of 6, about 860 cells an entry against the estimate
  of 2,000, and 24,391 after routing in release 1.1. The plan is corrected to
  about 21,000 synthesized cells and the locked limit is 42,000. Nothing was
  added to reach the estimate.
- **Reset window in releases 1.0 to 1.2.** Their readies stay high in the
  cycle before the edge at which a `clk_l2` reset acts, so a transfer at that
  edge is taken and lost with the reset. Release 1.0 stays the first
  stepping's hand-off with that behaviour; the L2 controller must not count
  a transfer at that edge as accepted. Release 1.3 lowers the readies there.
- **Margins.** Release 1.3 passes setup by +15.4 ps and hold by +9.9 ps in
  the base, and by +8.4 ps and +6.8 ps in the 1.04 GHz revision. The worst
  hold at 1.04 GHz is a scan link that the ECO does not touch; the ECO takes
  back no swap for it, since it keeps hold above 5 ps. The flow's estimated
  stages still read the fast corner up to 10.8 ps kinder than extraction
  after the tree (runs/estimate-compare.rst), which the routed repair takes
  up (runs/build-1.3.rst).
- **Hold cells.** Release 1.3 has 1,023 hold buffers, 386 of them on scan
  links, against 1,108 and 394 in release 1.2. The largest group, 517,
  serves the `ev_line` inputs, whose entry registers are clocked about 40 ps
  after the mean arrival that their input delay counts from
  (runs/build-1.3.rst, runs/hold-cells.rst).
- **IR drop of earlier releases.** Releases 1.0 to 1.2 judged the IR case
  with the typical corner's power and compared it with 2% of 0.7 V. Their
  drops, given here in mV, stay within the block's share of 6.3 mV, but no
  check held them to it.
- **SRAM clocks in release 1.0.** Its sixteen macro clocks are not gated, so
  45.5 of the 61.0 mW of the workload's steady state is the macros. Release
  1.0 stays the first stepping's hand-off with that power.
- **Timing models.** The models of releases 1.2 and 1.3 carry the block's derates through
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
  DRT-1231 (runs/drt-1231.rst). It did not stop in any build of releases
  1.2 and 1.3, and the ECO does take that step.
- The slew repair's further step (LVT to SLVT, timed again) has not met a
  pin that needed it: release 1.3 moved three drivers from RVT to LVT and
  none further. The pre-route repair margins stay at 10 ps, since the routed
  repair reaches the hold aim.
- The fast corner's fitted wire figures come from release 1.1's flow. On
  release 1.2's base the fit moves C by up to 12% on M5 and 8% on M7, which
  carry 3% of the routed length. They were not refitted, and the fit was not
  run on release 1.3's base (runs/estimate-compare.rst).
- With `scan_en` at 1, OpenSTA drops the rising clock arc of the kit's clock
  gates, so a parent timing `bms_shift.sdc` with the kit's own Liberty leaves
  the registers behind gates untimed (runs/timing-models.rst).
