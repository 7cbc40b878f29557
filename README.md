# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list, with 24 SRAM macros in a 229.824 x 153.36 um
outline. One layout is sold in two speed grades: 1.06 GHz (943 ps), the
specification's, and 1.2 GHz (833 ps). It is closed at 833 ps and signed
off under both.

![layout of the block: bank areas, macros, pins by edge and the clock entry](doc/images/layout.png)

The picture is drawn by `make doc-picture` from the final database of
trial C1 (`runs/speed_grade_trials.rst`), which equals release 1.2's
closure run's byte for byte: each
colour is one unit's cells, the macros are numbered by bank, pins are ticks
outside their edge, and the white line runs from the `clk` pin at the
northeast corner to the root buffer and the core centre.

## Releases

Each release is named by the commit it was built from. A clone carries no
tags, so the commit is the reference.

| Release | Commit | Status |
| --- | --- | --- |
| 1.0 | 3ebbf83 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_0.rst`); replaced by 1.1 |
| 1.1 | 5e48217 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_1.rst`); replaced by 1.2 |
| 1.2 | f09b79b | Released: `SIGNOFF PASS` under the release bars at both grades (`runs/release_1_2.rst`) |

Release 1.2 is the current release, and its views are the ones to
integrate. To rebuild release 1.2, clone the repository beside the locked files,
check out its commit, make `build/` a link to an empty folder under
`/var/cache`, and run `make signoff RELEASE=1`. That runs the sign-off
command under both grades' configurations, and the lock check compares the
project with the locked files. Releases 1.0 and 1.1 predate the 1.2 GHz
limits that the locked files now hold, so their lock check fails beside
them. Rebuild those two in a clone away from the locked files, where the
lock check reports not applicable, in the same way.

Release 1.2 drops into the place of releases 1.0 and 1.1. It keeps their
outline, macro positions, M9 supply straps, bump map, clock entry and
signal pins, whose positions the floorplan takes from a table of 1.0's
final database (`flow/pins_1_0.csv`). It changes no RTL, and the port
trace of all twelve bench runs against the whole RTL of release 1.1 is
equal (`runs/port_trace_1_1.rst`). It makes these changes:

- Synthesis and every repair of the flow work at 833 ps
  (`constraints/implementation.mk`). The three path classes that missed
  833 ps on release 1.1's database (`runs/speed_grade_start.rst`) closed by
  the repairs' sizing and Vt choice, on three placements
  (`runs/speed_grade_trials.rst`). Placement uses seed 1, which gave the
  shortest wire and the best slack of the three.
- M8 carries supply straps every 5.4 um in place of 10.8 um, which takes
  the static drop at 1.2 GHz from 2.68% to 1.72% on VDD
  (`runs/power_grid_1200.rst`).
- The ECO gives each hold endpoint under its margin one buffer by hand
  when there are at most 100, in place of a repair that padded about 2,200
  endpoints that already met the margin (`runs/hold_buffers.rst`).

`runs/signoff_1_2_closure.rst` records the closure run,
`runs/release_1_2.rst` the release run, and `runs/release_1_2_compare.rst`
sets release 1.2's figures beside 1.1's.

## Targets

Both grades are measured on one database. Figures are from release 1.2's
release run (commit f09b79b), which rebuilt the closure run's database byte
for byte: the whole sign-off run of each grade's configuration unless the
last column names a project check of the same run. Where a limit differs between the grades, the 1.2 GHz one is given
second. Release 1.1's release run gave the figures in brackets, at
1.06 GHz.

| Target | Limit | 1.06 GHz (943 ps) | 1.2 GHz (833 ps) | Source |
| --- | --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0 | +132.8 ps, func SS (+80.1) | +49.3 ps, func SS | sign-off |
| Hold slack, every mode, SS TT FF | >= 0 | +3.8 ps, func and shift FF (+6.3) | +3.8 ps, func and shift FF | sign-off |
| Clock insertion delay, SS TT FF | <= 350 ps | 274 ps mean arrival at SS (288); 283.6 to 315.0 ps at SS | same database | sign-off; `make clock-report` |
| Clock skew | <= 80 ps | 23.2 ps (27.4); 31.4 ps at SS by the clock report | same database | sign-off; `make clock-report` |
| Port registers from the mean arrival | <= 40 ps (plan); 47 and 41.65 ps (sign-off) | 13.3 ps, worst mode (14.4) | 13.3 ps, worst mode | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass | sign-off |
| SLVT share | <= 35% | 4.34% (5.12%) | 4.34% | `make check-cells` on the delivered netlist |
| Cells outside the approved list | 0 | 0 | 0 | `make check-cells` |
| Static IR drop, VDD | <= 3%; 2.67% at 1.2 GHz | 1.54% (2.39%) | 1.72% | sign-off; `make ir-share` |
| Static IR drop, VSS | <= 3%; 1.99% at 1.2 GHz | 1.59% (1.75%) | 1.78% | sign-off; `make ir-share` |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | 934 (934) | 934 | sign-off bench run test=workload |
| Die area, frozen outline | 35,245 to 35,246 um2 | 35,246 um2 | 35,246 um2 | sign-off |
| Full-tile evictions, one bank | >= 320 per 1,000 cycles (bench) | 345 (345) | 345 | sign-off bench run test=merge |
| DRC and router markers | 0 | 0 and 0 | 0 and 0 | sign-off |
| LVS, equivalence, crossings, gate-level runs | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100% and 100% | 100% and 100% | sign-off |
| Mutants caught, all and control | >= 85%, 70% | 100% and 100%: 30 of 30 and 20 of 20 | 100% and 100%: 30 of 30 and 20 of 20 | sign-off |
| Four-state reset, scan shift through every chain | pass | pass, 32 of 32 chains | same database | `make checks` |
| Signal pins equal to release 1.0's | 645 of 645 | 645 of 645 | same database | `make handoff-check` after the release run |
| Synthesized cells (release 1.1 goal) | <= 62,000 | 61,837 (61,338) | no goal | sign-off |
| Power, stereo workload at TT | <= 84.5 mW (release 1.1 goal); none at 1.2 GHz | 78.1 mW, 58.9 mW of it in the macros (77.9, 58.9) | 87.3 mW, 65.9 mW in the macros | sign-off |

## Open items

- Release 1.1's power goal (84.5 mW at 1.06 GHz) is met in the macros
  alone, and release 1.2 keeps it at 78.1 mW. Logic took 19.0 mW in 1.1, as
  in release 1.0, so the 10% cut in logic power from which the goal was
  derived was not made; the queues' registers and gates burn about as much
  as before, because under the workload both forms write each entry about
  once (`runs/queue_storage.rst`). The macros' saving rests on their
  typical-only views, which charge each clock edge whether or not the macro
  is accessed.
- Macro clocking during scan shift, where both gates of a tile store are
  open, has no test of its own.
- Hold at FF is +3.8 ps at a line macro's address input, 2.5 ps under
  release 1.1's. A parent timed flat can read a block's hold a few ps
  worse than the block alone, so a parent balanced to 1.1's views must keep
  its own hold margin or balance again to 1.2's (integration notes).
- The 1.2 GHz grade changed no RTL, and the three path classes of the start
  table are closed by sizing and Vt alone. Their margin at 833 ps is
  +49.3 ps at sign-off in this layout and was +22.7 to +51.3 ps across the
  trial placements.
- The netlist holds 61,837 cells and 24 macros, against the first estimate of
  about 50,000 instances. The plan's Cell count section gives the count by
  unit.
- Timing and power through the SRAM macros rest on typical-only views, and
  the IR drop on an estimated bump map. The block's 1.72% on VDD and 1.78%
  on VSS at 1.2 GHz leave the parent's grid 1.28% and 1.22% of the 3% per
  rail (integration notes, Power).
- Capture (`test_mode` high, `scan_en` low) is not a specified mode, has no
  constraints and has not been timed.
- The RTL check proves all but 36 of 90,670 compare points. Those rest on
  20,000 random cycles.
- DRC ran on the command's sample of 74 of the die's 368 windows in each
  whole run, and both grades' runs draw the same 74. Five draws on release
  1.2's database (the release run's and seeds 1 to 4) cover 227 of the 368
  windows, all without a violation, and 141 windows have had no DRC.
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
| `make ci` | the test command: function checks, the 1.2 GHz configuration's lock check, the queue unit bench, the port trace against release 1.1, the macro clock count, synthesis, the flow through global placement, equivalence, early sign-off of both grades and the floorplan checks; 1,299 s in a dry run of commit f09b79b with an empty home folder, against about 2,000 s for release 1.1's steps |
| `make queue-bench` | the queue module against a reference queue at DEPTH 4 and 6, five seeds of 10,000 cycles each; `queue-bench-small` runs DEPTH 2 and 3, `queue-bench-fault` shows the bench failing on three copies broken by patches and `queue-bench-4state` runs it in the four-state simulator |
| `make port-trace` | every bench run once with the current RTL and once with the whole RTL of release 1.1 (commit 5e48217, read from git into `build/`), comparing each change at the design's ports; `port-trace-fault` and `port-trace-flush-fault` show it failing on a late full flag in the queue and on `flush_done` a cycle late (`runs/port_trace_1_1.rst`) |
| `make macro-clocks` | every bench run with a counter in each macro model: every macro clock edge must carry an access; `macro-clocks-fault` shows it failing with one gate for all three macros of a tile store |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off command under each grade's configuration (`signoff/mangabey_rop.toml` at 1.06 GHz, `signoff/mangabey_rop_1200.toml` at 1.2 GHz) and the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` writes both grades' figures to `runs/signoff.csv` |
| `make ir-share` | the 1.2 GHz sign-off report's static drop per rail against the block's share of the supply (2.67% VDD, 1.99% VSS); `ir-share-fault` shows it failing on a 2.05% VSS drop |
| `make grade-timing` | a routed database timed at `GRADE_PERIOD_PS` one corner a session, with failing endpoints grouped by path class (`runs/speed_grade_start.rst`); `grade-classes-fault` shows the grouping refusing bad input |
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
