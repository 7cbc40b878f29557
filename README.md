# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list at 1.06 GHz (943 ps), with 24 SRAM macros in a
229.824 x 153.36 um outline.

![layout of the block: bank areas, macros, pins by edge and the clock entry](doc/images/layout.png)

The picture is drawn by `make doc-picture` from the final database of
release 1.1's release run: each
colour is one unit's cells, the macros are numbered by bank, pins are ticks
outside their edge, and the white line runs from the `clk` pin at the
northeast corner to the root buffer and the core centre.

## Releases

Each release is named by the commit it was built from. A clone carries no
tags, so the commit is the reference.

| Release | Commit | Status |
| --- | --- | --- |
| 1.0 | 3ebbf83 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_0.rst`); replaced by 1.1 |
| 1.1 | 5e48217 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_1.rst`) |

Release 1.1 is the current release, and its views are the ones to
integrate. To rebuild a release, clone the repository, check out its
commit, make `build/` a link to an empty folder under `/var/cache`, and run
`make signoff RELEASE=1`. The lock check compares the project with the
locked files only where that folder sits beside the clone, and reports not
applicable elsewhere.

Release 1.1 drops into release 1.0's place. It keeps 1.0's outline, macro
positions, power straps, clock entry and signal pins, whose positions the
floorplan takes from a table of 1.0's final database
(`flow/pins_1_0.csv`), and every port behaves cycle for cycle as in 1.0:
the port trace of all twelve bench runs against 1.0's queue is equal. It
makes two changes:

- The eviction queues and input FIFOs write their entries in place rather
  than shifting them (plan, Queue storage). The netlist holds 61,338
  cells against 1.0's 72,989, under the release goal of 62,000
  (`runs/queue_storage.rst`).
- Each tile store clocks its tag macro and its pair of line macros through
  gates of their own, so that a macro is clocked only on its own access
  (plan, Tile store). The block takes 77.9 mW on the stereo workload
  against 1.0's 86.4 mW and the goal of 84.5 mW (`runs/macro_clocks.rst`).
  The whole saving is in the macros, whose views charge every clock edge;
  logic power is 19.0 mW, as in 1.0.

`runs/release_1_1.rst` records the release run,
`runs/release_1_1_compare.rst` sets its figures beside 1.0's, and
`runs/signoff_1_1_closure.rst` records the closure runs before it.

## Targets

Figures are from release 1.1's release run, of commit 5e48217: the whole
sign-off run unless the last column names a project check of the same run.
Release 1.0's release run gave the figures in brackets.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0 | +80.1 ps, func SS (+50.0) | sign-off |
| Hold slack, every mode, SS TT FF | >= 0 | +6.3 ps, func and shift FF (+8.2) | sign-off |
| Clock insertion delay, SS TT FF | <= 350 ps | 288 ps mean arrival at SS (274); 291.7 to 327.4 ps at SS | sign-off; `make clock-report` |
| Clock skew | <= 80 ps | 27.4 ps (33.3); 35.7 ps at SS by the clock report | sign-off; `make clock-report` |
| Port registers from the mean arrival | <= 40 ps (plan), 47 ps (sign-off) | 14.4 ps, worst mode (20.3) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off |
| SLVT share | <= 35% | 5.12% (4.08%) | `make check-cells` on the delivered netlist |
| Cells outside the approved list | 0 | 0 | `make check-cells` |
| Static IR drop per rail | <= 3% | 2.39% VDD, 1.75% VSS, on an estimated bump map (2.67%, 1.99%) | sign-off |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | 934 (934) | sign-off bench run test=workload |
| Die area, frozen outline | 35,245 to 35,246 um2 | 35,246 um2 | sign-off |
| Full-tile evictions, one bank | >= 320 per 1,000 cycles (bench) | 345 (345) | sign-off bench run test=merge |
| DRC and router markers | 0 | 0 and 0 | sign-off |
| LVS, equivalence, crossings, gate-level runs | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100% and 100% | sign-off |
| Mutants caught, all and control | >= 85%, 70% | 100% and 100%: 30 of 30 and 20 of 20 | sign-off |
| Four-state reset, scan shift through every chain | pass | pass, 32 of 32 chains | `make checks` |
| Signal pins equal to release 1.0's | 645 of 645 | 645 of 645 | `make handoff-check` |
| Synthesized cells (release 1.1 goal) | <= 62,000 | 61,338 (72,989) | sign-off |
| Power, stereo workload at TT (release 1.1 goal) | <= 84.5 mW | 77.9 mW, 58.9 mW of it in the macros (86.4, 67.4) | sign-off |

## Open items

- Release 1.1 meets its power goal in the macros alone. Logic takes 19.0 mW,
  as in release 1.0, so the 10% cut in logic power from which the goal was
  derived was not made; the queues' registers and gates burn about as much
  as before, because under the workload both forms write each entry about
  once (`runs/queue_storage.rst`). The macros' saving rests on their
  typical-only views, which charge each clock edge whether or not the macro
  is accessed.
- Macro clocking during scan shift, where both gates of a tile store are
  open, has no test of its own.
- Release 1.1 places 81,765 cells, 3,234 more than its second closure run,
  nearly all hold buffers: hold after routing was +2.5 ps, under the ECO's
  5 ps margin, and the ECO's repair put in 2,212 buffers. The cause of the
  lower routed margin was not traced.
- The netlist holds 61,338 cells and 24 macros, against the first estimate of
  about 50,000 instances. The plan's Cell count section gives the count by
  unit.
- Timing and power through the SRAM macros rest on typical-only views, and
  the IR drop on an estimated bump map. The block's 2.39% on VDD leaves the
  parent's grid 0.61% of the 3% per rail (integration notes, Power).
- Capture (`test_mode` high, `scan_en` low) is not a specified mode, has no
  constraints and has not been timed.
- The RTL check proves all but 36 of 90,670 compare points of release 1.1.
  Those 36 rest on 20,000 random cycles.
- DRC ran on the command's sample of 74 of the die's 368 windows in each
  whole run. Five draws on release 1.1's database cover 220 windows, all
  without a violation, and five on 1.0's covered 224 (`runs/drc_seeds.rst`);
  148 windows of 1.1 have had no DRC.
- A fault that changes only the reset value of the flush request register is
  masked by the first cycle after reset, and no test can see it.
- The bench program exits 0 even after BENCH FAIL, so every make target that
  runs it reads the log's last line.
- The abstract obstructs M1 to M9 over the outline, the hand-off SDC is
  stricter than the committed constraints on output paths, and the Liberty
  views hold no power and no shift arcs. The integration notes give the
  details.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL; `make bench-4state` runs them in the four-state simulator |
| `make ci` | the test command: function checks, the queue unit bench, the port trace against release 1.1, the macro clock count, synthesis, the flow through global placement, equivalence, early sign-off and the floorplan checks |
| `make queue-bench` | the queue module against a reference queue at DEPTH 4 and 6, five seeds of 10,000 cycles each; `queue-bench-small` runs DEPTH 2 and 3, `queue-bench-fault` shows the bench failing on three copies broken by patches and `queue-bench-4state` runs it in the four-state simulator |
| `make port-trace` | every bench run once with the current RTL and once with the whole RTL of release 1.1 (commit 5e48217, read from git into `build/`), comparing each change at the design's ports; `port-trace-fault` and `port-trace-flush-fault` show it failing on a late full flag in the queue and on `flush_done` a cycle late (`runs/port_trace_1_1.rst`) |
| `make macro-clocks` | every bench run with a counter in each macro model: every macro clock edge must carry an access; `macro-clocks-fault` shows it failing with one gate for all three macros of a tile store |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off command and the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | the views in `build/views`: GDS, abstract LEF with supply pins, Liberty at SS, TT and FF, netlist, SPEF per corner, a plain SDC per mode for each speed grade (`mangabey_rop_func.sdc` and `mangabey_rop_shift.sdc` at 1.06 GHz, `mangabey_rop_1200_func.sdc` and `mangabey_rop_1200_shift.sdc` at 1.2 GHz), a pin list and a checksum list |
| `make handoff-check` | reads each hand-off SDC of both grades alone and compares its worst slack with the committed constraints' at that grade's period, and compares every pin of the abstract with release 1.0's table (`flow/pins_1_0.csv`); `handoff-check-fault` shows it failing on a 1.06 GHz SDC with the 1.2 GHz clock period |
| `make check-cells` | cells off the approved list and the SLVT share of the delivered netlist, or of `CELLS_NETLIST` |
| `make clock-report` | insertion delay, skew and port registers at SS, TT and FF |
| `make check-floorplan` | outline, macros, pins against release 1.0's table and scan chains of the floorplan; `check-floorplan-fault` shows it failing on bad inputs |
| `make doc-picture` | the layout picture above |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

`make handoff` writes each corner's Liberty view in a session of its own,
because with several corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the next level. One
Liberty set serves both speed grades, since the timing model does not
depend on the core period beyond the last digits of the clock's minimum
period. Only the SDC files are written for each grade, each session with
the grade's period given explicitly.

Build results go to `build/`, which should be a link to a folder under
`/var/cache`. Each stage restarts from the database of the one before and is
redone only when the content of its inputs changes.

## Required tools

The sign-off command `signoff` is the project's sign-off, and only its
`SIGNOFF PASS` is signed off. The flow also needs OpenROAD, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each one runs are listed in `tools/README.rst`. `make model` also
needs rumur.

## Documents

- `doc/plan.rst`: the specification, with its budgets, outline, floorplan and clocking
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/models.rst`: the Murphi models, their decisions and counterexamples
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: the integration notes, with pins, power, clocks, resets, scan, views and the parent's budgets
- `runs/`: the table of runs and a record of each run that decided something
