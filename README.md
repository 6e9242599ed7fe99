# Burbot-BMS

`bms` is the L2 predecode branch metadata store of a server CPU core. When the
L1 instruction cache evicts a line, the block predecodes its sixteen
instructions and keeps a 78-bit record of the first three direct branches for
every line of the 1 MB L2. When an instruction refill hits in the L2, it reads
the record, checks its parity, expands the branch offsets into full targets and
offers them to the branch target buffer as one prefill beat. It is a flat
ASAP7 block with sixteen `fakeram7_2048x39` macros, built with
OpenROAD-flow-scripts and the project's own Tcl hooks. The base revision
targets 1.0 GHz at the slow corner; the 1.04 GHz revision is made by a timing
ECO on the routed base database.

![routed layout](runs/layout.png)

**Both revisions pass sign-off, run by run.** `signoff run signoff/bms.toml`
gives SIGNOFF PASS (29 checks passed, none open) on the routed base built by
the flow of commit 2a4c189, run at commit 7880439, and the project's own checks
pass on it. The 1.04 GHz revision, made by a timing ECO of fourteen RVT-to-LVT
swaps on a copy of that database (0.05% of the instances touched, SLVT 3.62%),
gives SIGNOFF PASS with its own configuration (`-D variant=eco`, 29 checks
passed, configuration of commit a5367b9). The pending list is empty. These
runs were made in the working checkout; the design counts as signed off once
one `make signoff` from a clean checkout gives the same, and the last such run
(commit b879ade) predates the slew repair and the ECO fixes.

**RTL freeze** is at commit 0dc5a0d, with `EVICTION_DEPTH` at 6 and 20,861
cells after synthesis. The core is 437.40 x 265.95 um (1.64:1) and the die
439.56 x 268.11 um, which puts the macros, the synthesized cells and the taps
at 50% of the core; the specification derives the outline (Sizes and margins).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) unless stated. The run records
are in [runs/](runs/README.rst). "Sign-off" is `signoff run signoff/bms.toml`
on the routed base built by the flow of the commit named; for 2a4c189 it ran at
commit 7880439 (out folder build/signoff/base6). The last `make signoff` from a
clean clone ran at commit b879ade (runs/release-b879ade.rst); the base of
2a4c189 and the ECO were built in the working checkout with the same commands
and thread count.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Evictions per 1,000 cycles (sustained workload) | 1,000 | 1,000 | b621a41, `make bench` |
| Prefill beats per 1,000 cycles | 1,000 | 1,000 | b621a41, `make bench` |
| Refill latency without contention | at most 8 cycles | 5 cycles | b621a41, `make bench` |
| RTL line and branch coverage | 90% | 100%, 100% | b621a41, `make bench` |
| Mutants caught (all, control) | 85%, 70% | 100% of 30, 100% of 20 | b621a41, `make bench` |
| Cells after synthesis | about 50,000 estimated in the Statement of Work; plan corrected to about 21,000, sign-off limit 42,000 | 20,861 at EVICTION_DEPTH 6 (the bound); see below | e907574, sign-off |
| Cells after routing (without taps and fill) | | 28,874 | 2a4c189, sign-off |
| Utilization (cells, taps and macros over the core) | 50% | 51.3% | 2a4c189, sign-off |
| Core outline | about 1.6:1 | 437.40 x 265.95 um (1.64:1), die 439.56 x 268.11 um | 2a4c189, sign-off |
| Die area | at most 118,000 um2 | 117,850 um2 | 2a4c189, sign-off |
| Placed WNS at 1.0 GHz | at least -50 ps | -25.7 ps functional | b621a41, runs/place-scan.rst |
| Setup slack, func, slow corner | 0 | +21.5 ps | 2a4c189, sign-off |
| Hold slack, every mode and corner | 0 | +5.4 ps (fast corner) | 2a4c189, sign-off |
| Clock-pin slew at the typical corner | 60 ps | 55.2 ps | 2a4c189, sign-off |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at every port | pass | 2a4c189, sign-off |
| Clock insertion delay, clk_l2, slow / fast | 350 ps | 321.3 / 221.2 ps | 2a4c189, `make check-clock-tree`, runs/clock-tree.rst |
| Clock skew, clk_l2, slow / fast | 80 ps | 30.7 / 30.5 ps | 2a4c189, `make check-clock-tree` |
| SLVT share of cells | at most 25% | 3.62% (the clock tree) | 2a4c189, `make check-vt-share` |
| Static IR drop per rail | 2% | 0.68% (4.77 mV), each macro at 3.0 mW | 2a4c189, sign-off |
| Power of the sustained workload | | 56.7 mW with the macro top-up | 2a4c189, sign-off |
| DRC, LVS | clean | clean (DRC on 238 of 1,188 windows) | 2a4c189, sign-off |
| Scan shift through all 16 chains | pass | pass | 2a4c189, `make check-scan-shift` |
| No unknown control output after reset (four-state) | pass | pass | 2a4c189, `make check-xprop` |
| 1.04 GHz ECO: setup and hold slack at 961.5 ps | 0 | +11.1 ps, +5.4 ps | c86d871 ECO on the 2a4c189 base, sign-off `-D variant=eco` at a5367b9 |
| 1.04 GHz ECO: instances touched, SLVT share | at most 3%, at most 25% | 14 (0.05%), 3.62% | c86d871, `make eco-signoff`, runs/eco-lvt.rst |
| 1.04 GHz ECO: static IR drop, power | 2% | 0.71% (4.96 mV), 58.7 mW | c86d871, sign-off `-D variant=eco` at a5367b9 |

The cell count misses the Statement of Work's estimate of 50,000 with the
eviction buffer at its largest accepted depth: synthesis gave 19,357 cells at
depth 4 and 21,083 at depth 6, about 860 cells an entry against the estimate
of 2,000. The plan is corrected to about 21,000 synthesized cells, and the
sign-off limit on cells is twice that, 42,000. Nothing was added to reach the
estimate.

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
| scripts/ | the project's own checks for what sign-off does not measure |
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
| `make ci` | the test command: lock, design, bench, coverage, mutants and goals, the flow through global placement with its constraint checks, the early sign-off run and the floorplan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | flow stages, to GDS |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in build/handoff |
| `make eco` | the timing ECO to 1.04 GHz on a copy of the routed base |
| `make signoff` | every stage from a clean checkout, both revisions, sign-off and the own checks |
| `make checks`, `make check-scan-shift`, `make check-floorplan` | the project's own checks; each has a `-fault` twin that must see it fail |

## Open items

[signoff/pending](signoff/pending) is empty: both revisions pass sign-off.
The cell count stays at about 29,000 after routing against the Statement of Work's estimate of 50,000 (see above).
The last clean-clone `make signoff` ran at commit b879ade, before the slew
repair and the ECO fixes, and stopped at the ECO; the next one is to confirm
the figures of 2a4c189 and c86d871 from a clean checkout.
