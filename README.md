# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list, with 24 SRAM macros in a 229.824 x 153.36 um
outline. One layout is sold in two speed grades: 1.06 GHz (943 ps), the
specification's, and 1.2 GHz (833 ps). It is closed at 833 ps. Release 1.5
is not signed off: its whole sign-off ends SIGNOFF OPEN at both grades,
with the stereo workload's throughput and the 1.06 GHz power goal open
(see Open items).

![layout of the block: bank areas, macros, pins by edge and the clock entry](doc/images/layout.png)

The picture is drawn by `make doc-picture` from the final database of
release 1.5's release candidate run (`runs/release_1_5.rst`): each colour
is one unit's cells, the macros are numbered by bank, the yellow boxes are
the spare islands, drawn larger than they are, pins are ticks outside their
edge, and the white line runs from the `clk` pin at the northeast corner to
the root buffer and the core centre.

## Releases

Each release is named by the commit it was built from. A clone carries no
tags, so the commit is the reference.

| Release | Commit | Status |
| --- | --- | --- |
| 1.0 | 3ebbf83 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_0.rst`); replaced by 1.1 |
| 1.1 | 5e48217 | Released: `SIGNOFF PASS` under the release bars (`runs/release_1_1.rst`); replaced by 1.2 |
| 1.2 | f09b79b | Released: `SIGNOFF PASS` under the release bars at both grades (`runs/release_1_2.rst`); replaced by 1.3 |
| 1.3 | c4dc8f6 | Released: `SIGNOFF PASS` under the release bars at both grades (`runs/release_1_3.rst`); replaced by 1.4 |
| 1.4 | 0b3c57d | Released: `SIGNOFF PASS` under the release bars at both grades (`runs/release_1_4.rst`); replaced by 1.5 |
| 1.5 | cbd122c | Not signed off: `SIGNOFF OPEN` at both grades, two goals open (`runs/release_1_5.rst`) |

Release 1.5 is the current release, and its views are the ones to
integrate. To rebuild it, clone the repository beside the locked files,
check out its commit, make `build/` a link to an empty folder under
`/var/cache`, and run `make signoff`. That runs the sign-off command under
both grades' configurations, and the lock check compares the project with
the locked files. The release bars (`RELEASE=1`) allow nothing open, so
release 1.5 is rebuilt without them. Releases 1.2 to 1.4 are rebuilt the
same way from their commits, with `RELEASE=1`. Releases 1.0 and 1.1 predate
the 1.2 GHz limits that the locked files now hold, so their lock check fails
beside them. Rebuild those two in a clone away from the locked files, where
the lock check reports not applicable, in the same way.

Release 1.5 drops into the place of releases 1.0 to 1.4. It keeps their
outline, macro positions, M8 and M9 supply straps, bump map, clock entry
and signal pins, whose positions the floorplan takes from a table of 1.0's
final database (`flow/pins_1_0.csv`), the scan ports, chain count and
chain lengths, and release 1.4's spare islands and revision ties. The ID
still reads 0x524F5001. Against release 1.4 it changes three things:

- `status_busy` rises in the cycle after a quad is accepted or a flush
  starts, one cycle earlier than before, as Mangabey-ROP interface, section
  Flush and status, requires. Every other port behaves cycle for cycle as
  in release 1.4: the port trace against release 1.1's RTL, with the same
  change applied to it by `tests/ports/busy_from_acceptance.patch`, is
  equal.
- The testbench's stereo workload now draws a mesh of triangles off the
  tile grid, on which the block sustains 826 quads per 1,000 cycles
  (`runs/stereo_workload.rst`).
- The ECO stage times shift-mode hold only on parasitics that it extracted
  from the database as it stands (`flow/parasitics.tcl`).

Release 1.4 made the layout ready for metal-only changes:

- 805 spare cells, fixed by the floorplan stage before global placement
  (`flow/spare_islands.tcl`, `runs/spare_islands.rst`): 45 islands of two
  inverters, a buffer, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, OA22,
  AOI21, OAI21, two scan flops, a low and a high tie, and a clock gate in
  the 31 bank islands and the register island. Every bank has three or four
  islands, and the front end (4), the crossbar channel (8), the link and
  the register and APB region have their own. Every design cell lies
  within 30 um of an island.
- The ID revision field ID[7:0] comes from eight tie cells behind an RTL
  wrapper (`rtl/rop_revision.sv`), held through synthesis, each fixed
  0.162 um from a spare tie of the opposite value, so that a bit is
  recoded in V1 to M3 at one pin.
- Every spare is named `spare_`. The stitch, restitch, the placement
  stage's constraint check, the floorplan check and the chain check skip
  exactly that prefix and count the 90 spare flops, and fail on any other
  unclocked or unstitched flop.
- HB cells are barred again as placement's port and design rule buffers;
  on two placements they drew more power, not less
  (`runs/release_1_4_trials.rst`).

The integration notes' section ECO resources gives the island table, the
revision cells and the rules of a metal-only change.

## Targets

Both grades are measured on one database. Figures are from release 1.5's
release candidate run (commit 2b229de, `runs/release_1_5.rst`), whose final
DEF the release run of cbd122c rebuilt byte for byte: the whole sign-off
run of each grade's configuration unless the last column names a project
check of the same database. Where a limit differs between the
grades, the 1.2 GHz one is given second. Release 1.4's release run gave the
figures in brackets; its power and throughput are those of the earlier,
tile-aligned workload.

| Target | Limit | 1.06 GHz (943 ps) | 1.2 GHz (833 ps) | Source |
| --- | --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0; +20 ps at 1.2 GHz (release 1.3 goal) | +132.8 ps, func SS (+101.5) | +31.3 ps, func SS (+40.3) | sign-off |
| Hold slack, every mode, SS TT FF | >= 0; +6.3 ps at FF (release 1.3 goal) | +10.3 ps, func and shift FF (+10.7) | +10.3 ps, func and shift FF (+10.7) | sign-off |
| Hold buffers in the final database | <= 4,000 (release 1.3) | 1,386 (2,762) | same database | `make hold-buffers` |
| Spare cells | >= 500, about 1% of the placed cells (release 1.4) | 805, 1.16% of 69,664: 797 in 45 islands, 8 revision spares (805, 1.13%) | same database | `make check-spares` |
| Design cells within 30 um of an island | all (release 1.4) | all, largest 26.0 um (25.9) | same database | `make check-spares` |
| Revision ties beside their opposite spare | within 2 um (release 1.4) | 8 of 8, 0.162 um (same) | same database | `make check-spares` |
| Spares' leakage and area | reported (release 1.4) | 187 nW at TT, 98.4 um2 (same) | same | `make spare-power` |
| Clock insertion delay, SS TT FF | <= 350 ps | 280 ps mean arrival at SS (263); 249.5 to 314.9 ps at SS by the clock report, macros included | same database | sign-off; `make clock-report` |
| Clock skew | <= 80 ps | 24.9 ps (35.9); 65.4 ps at SS, 52.0 at TT, 45.5 at FF by the clock report, macros included (76.3) | same database | sign-off; `make clock-report` |
| Macro clock pins ahead of the register mean | designed 35 ps at SS, window 10 ps | 39.9 ps at SS, 26.9 ps at FF (39.3, 23.5) | same database | `make clock-report` |
| Port registers from the mean arrival | <= 40 ps (plan); 47 and 41.65 ps (sign-off) | 14.6 ps, worst mode (17.2) | 14.6 ps, worst mode (17.2) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass | sign-off |
| SLVT share | <= 35% | 2.72% (2.88%) | same database | `make check-cells` on the delivered netlist |
| Cells outside the approved list | 0 | 0 | 0 | `make check-cells` |
| Static IR drop, VDD | <= 3%; 2.67% at 1.2 GHz | 1.59% (1.54%) | 1.78% (1.72%) | sign-off; `make ir-share` |
| Static IR drop, VSS | <= 3%; 1.99% at 1.2 GHz | 1.63% (1.59%) | 1.84% (1.78%) | sign-off; `make ir-share` |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | **826, open** (934 on the earlier workload) | **826, open** | sign-off bench run test=workload |
| Die area, frozen outline | 35,245 to 35,246 um2 | 35,246 um2 | 35,246 um2 | sign-off |
| Full-tile evictions, one bank | >= 320 per 1,000 cycles (bench) | 345 (345) | 345 | sign-off bench run test=merge |
| DRC and router markers | 0 | 0 and 0 | 0 and 0 | sign-off |
| LVS, equivalence, crossings, gate-level runs | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100% and 100% | 100% and 100% | sign-off |
| Mutants caught, all and control | >= 85%, 70% | 100% and 100% | 100% and 100% | sign-off |
| Four-state reset, scan shift through every chain | pass | pass, 32 of 32 chains | same database | `make checks` |
| Every scan flop on a chain, final netlist | 29,559 on 32 chains, spares on none | 29,559, longest 951; 90 spare flops on none | same database | `make check-chains` |
| Signal pins equal to release 1.0's | 645 of 645 | 645 of 645 | same database | `make handoff-check` |
| Synthesized cells (release 1.1 goal) | <= 62,000 | 61,715 (61,703) | no goal | sign-off |
| Cell area | reported | 14,447 um2, 98.4 um2 of it spares (14,544) | same database | sign-off |
| Power, stereo workload at TT | <= 84.5 mW (1.1 goal), <= 78.1 mW (1.3 goal); none at 1.2 GHz | **80.2 mW, 1.3 goal open**; 60.6 mW in the macros, 19.6 mW logic, 0.0002 mW spare leakage (77.8, 58.9, 18.8 on the earlier workload) | 90.7 mW, 68.4 mW in the macros, 22.3 mW logic (87.0, 65.9, 21.1) | sign-off |

## Open items

- The stereo workload's throughput is 826 quads per 1,000 cycles against
  the goal of 900 (pending row). Tiles that two triangles share wait half
  covered in their slots, and a later tile of the same slot makes them
  drain while the line that found them holds its bank's eviction queue,
  14.2 cycles a conflict on average; the crossbar then stalls
  (`make workload-stalls`, `runs/stereo_workload.rst`). With the vertices
  on the tile grid the same mesh gives 933. No change for it was tried.
- Power on the workload at 1.06 GHz is 80.2 mW against the release 1.3
  goal of 78.1 mW (pending row), which release 1.2's figure on the earlier,
  tile-aligned workload set. On the new workload release 1.4's database
  draws 79.9 mW, against its 77.8 mW on the earlier one: the partial tiles
  add about 1.6 mW of macro accesses. The macros take 60.6 mW and logic
  19.6 mW, so release 1.1's 10% cut in logic power, from which its 84.5 mW
  goal was derived, is still not made; that goal is met in the macros
  (`runs/queue_storage.rst`). The macros' figures rest on their
  typical-only views.
- The 950-flop chain nearest the register block is chain 13 in this
  database; the register block's 741 flops lie on chains 14 and 15, which
  hold 951 flops. A spare flop used in the register block joins chain 13,
  1.1 um from the block's flops (integration notes, ECO resources).
- The planned metal-only revision and register change will fail the
  locked bench, which fixes the ID at 0x524F5001; its testbench lock must
  be lifted for it (design review row E2).
- Macro clocking during scan shift, where both gates of a tile store are
  open, has no test of its own.
- The 1.2 GHz grade's margin at 833 ps rests on sizing and Vt alone: +31.3
  ps at sign-off in this layout, 11.3 ps over the goal.
- The netlist holds 61,715 cells and 24 macros, against the first estimate of
  about 50,000 instances. The plan's Cell count section gives the count by
  unit.
- Timing and power through the SRAM macros rest on typical-only views, and
  the IR drop on an estimated bump map (integration notes, Power).
- Capture (`test_mode` high, `scan_en` low) is not a specified mode, has no
  constraints and has not been timed.
- The RTL check proves all but 36 of 90,670 compare points. Those rest on
  20,000 random cycles.
- DRC ran on the command's sample of 74 of the die's 368 windows in each
  whole run, and both grades' runs draw the same 74. Nine more draws (seeds
  1 to 9) on release 1.5's database found no violation, and the ten draws
  cover 288 of the 368 windows; 80 windows have had no DRC
  (`runs/drc_seeds.rst`).
- The bench program exits 0 even after BENCH FAIL, so every make target that
  runs it reads the log's last line.
- The abstract obstructs M1 to M9 over the outline, the hand-off SDC is
  stricter than the committed constraints on output paths, and the Liberty
  views hold no power and no shift arcs. The integration notes give the
  details.
- The synthesis tool kept the eight revision tie cells even without the
  hold, so the revision check's fault target synthesizes without the hold
  and with the RTL's cells rebuilt, the setting under which unheld cells
  are folded (`tools/README.rst`).

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL; `make bench-4state` runs them in the four-state simulator |
| `make ci` | the test command: after the libraries, three lanes side by side: the sign-off function checks with the 1.2 GHz configuration's lock check, the chain trace's small case, the IR share fault and the documents' parse check; the queue unit bench, the port trace against release 1.1 and the macro clock count; and synthesis, the revision tie check, the flow through global placement, equivalence, early sign-off of both grades, the floorplan checks and the unclocked-flop fault. 348 s (24 steps passed) in a dry run of release 1.5's commit cbd122c from a clean clone with an empty home folder, beside five DRC runs that used little of the machine, against the bar of 1,299 s |
| `make queue-bench` | the queue module against a reference queue at DEPTH 4 and 6, five seeds of 10,000 cycles each; `queue-bench-small` runs DEPTH 2 and 3, `queue-bench-fault` shows the bench failing on three copies broken by patches and `queue-bench-4state` runs it in the four-state simulator |
| `make port-trace` | every bench run once with the current RTL and once with the whole RTL of release 1.1 (commit 5e48217, read from git into `build/`) with `status_busy` rising from the acceptance (`tests/ports/busy_from_acceptance.patch`), comparing each change at the design's ports; `port-trace-fault` and `port-trace-flush-fault` show it failing on a late full flag in the queue and on `flush_done` a cycle late (`runs/port_trace_1_1.rst`) |
| `make workload-stalls` | the workload run with counters bound into the tile stores: slot conflicts and the cycles that each eviction queue's head waits, by cause (`runs/stereo_workload.rst`) |
| `make macro-clocks` | every bench run with a counter in each macro model: every macro clock edge must carry an access; `macro-clocks-fault` shows it failing with one gate for all three macros of a tile store |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off command under each grade's configuration (`signoff/mangabey_rop.toml` at 1.06 GHz, `signoff/mangabey_rop_1200.toml` at 1.2 GHz) and the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` writes both grades' figures to `runs/signoff.csv` |
| `make ir-share` | the 1.2 GHz sign-off report's static drop per rail against the block's share of the supply (2.67% VDD, 1.99% VSS); `ir-share-fault` shows it failing on a 2.05% VSS drop |
| `make grade-timing` | a routed database timed at `GRADE_PERIOD_PS` one corner a session, with failing endpoints grouped by path class (`runs/speed_grade_start.rst`); `grade-classes-fault` shows the grouping refusing bad input |
| `make handoff` | the views in `build/views`: GDS, abstract LEF with supply pins, Liberty at SS, TT and FF, netlist, SPEF per corner, a plain SDC per mode for each speed grade (`mangabey_rop_func.sdc` and `mangabey_rop_shift.sdc` at 1.06 GHz, `mangabey_rop_1200_func.sdc` and `mangabey_rop_1200_shift.sdc` at 1.2 GHz), a pin list and a checksum list |
| `make handoff-check` | reads each hand-off SDC of both grades alone and compares its worst slack with the committed constraints' at that grade's period, and compares every pin of the abstract with release 1.0's table (`flow/pins_1_0.csv`); `handoff-check-fault` shows it failing on a 1.06 GHz SDC with the 1.2 GHz clock period |
| `make check-cells` | cells off the approved list and the SLVT share of the delivered netlist, or of `CELLS_NETLIST` |
| `make clock-report` | insertion delay, skew, port registers and the macro clock offset at SS, TT and FF |
| `make hold-buffers` | hold buffers of every stage's database by endpoint class and stage, under the name, HB cell and added-buffer rules, with the final database bound at 4,000; HB cells that the placed database already holds are placement's port and design rule buffers, counted in the total but in a class of their own; `hold-buffers-fault` shows it counting a buffer renamed `u_spare_17`, moving a renamed placement buffer out of that class (on copies in which a port buffer is made an HB cell, since placement uses none), and refusing a cut DEF and a bound one under the count |
| `make check-chains` | every chain traced from its `scan_out` port on the final netlist: all 29,559 flops on the 32 chains, balanced, chain 31 on pclk, no chain ending on a synchronizer's first stage, order equal to the listing; flops named `spare_` are counted apart and must be on no chain with their clock pin tied low; `check-chains-cts` runs it on the clock tree stage's netlist, `check-chains-fault` shows the final netlist passing with spare islands added and failing with one flop left off and with a spare flop on a chain, and `check-chains-cases` runs a small case and eight faults in CI |
| `make hold-difference` | hold at FF in both modes on the final database with the flow's and sign-off's parasitics, by endpoint class (`runs/hold_repair_cause.rst`); `hold-difference-fault` shows it refusing a missing parasitics file and a cut session file |
| `make scan-links` | every scan link of the final database by the clock relation of its two flops, with its hold buffers and unbuffered slack at FF; `scan-links-fault` shows it failing without parasitics |
| `make check-floorplan` | outline, macros, pins against release 1.0's table and scan chains of the floorplan, where flops named `spare_` are counted apart and must be on no chain with their clock pin tied low; `check-floorplan-fault` shows it failing on bad inputs and on copies of the placed database with a spare flop on a chain or on `clk` and with a flop tied low or left off |
| `make check-spares` | the spare cells of the final DEF against the floorplan's: counts by type and island, every island's functions, every design cell within 30 um of an island, the eight revision pairs within 2 um, and no spare moved, resized, removed, added or connected; `check-spares-fault` shows it failing on a moved, a resized, a removed and a connected spare, a moved revision spare, a cell 40 um from every island, the unplaced floorplan, a cut DEF and an unknown master |
| `make check-revision` | the synthesized netlist's eight revision tie cells, each of its bit's value and each driving the ID register's read data; `check-revision-fault` shows it failing on a synthesis run without the hold, an open tie output, a wrong tie value and a cut netlist |
| `make check-eco-parasitics-fault` | the ECO stage's parasitics rule on the routed database: a fresh extraction is read, and a file of an earlier run, a changed file and a missing file each stop the step |
| `make check-unclocked-fault` | the placement stage's constraint check on the placed database, passing the spares' unclocked pins and failing on a design flop whose clock pin is moved onto a spare tie net |
| `make spare-power` | the spare cells' leakage at TT and area, by master |
| `make check-docs` | every reStructuredText file under `runs/` and `doc/`, and `tools/README.rst`, parsed with docutils, where any message of level WARNING or above fails; `check-docs-fault` shows it failing on a table cell that overruns its column |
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
needs rumur, and `make check-docs` the Python package docutils.

## Documents

- `doc/plan.rst`: the specification, with its budgets, outline, floorplan and clocking
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/models.rst`: the Murphi models, their decisions and counterexamples
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: the integration notes, with pins, power, clocks, resets, scan, views and the parent's budgets
- `runs/`: the table of runs and a record of each run that decided something
