# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list at 1.06 GHz (943 ps), with 24 SRAM macros in a
229.824 x 153.36 um outline.

![layout of the block: bank areas, macros, pins by edge and the clock entry](doc/images/layout.png)

The picture is drawn by `make doc-picture` from the final database: each
colour is one unit's cells, the macros are numbered by bank, pins are ticks
outside their edge, and the white line runs from the `clk` pin at the
northeast corner to the root buffer and the core centre.

## Release 1.0

Release 1.0 is commit 3ebbf83, tagged `1.0`. Its release run, one
`make signoff RELEASE=1` in a clean clone of that commit, rebuilt every stage
to GDS, ended `SIGNOFF PASS mangabey_rop: 29 passed` under the release bars,
where no item may be open, and passed every project check
(`runs/release_1_0.rst`). The closure run of commit 51dfbe9
(`runs/signoff_closure.rst`) had built the same database and written
`runs/signoff.csv`, which the release run matched. Later commits change
documents, run records and the script that lists DRC windows, none of which
the build reads. The chip integration team's reference is
`doc/integration.rst`, and the views come from `make handoff`.

Closed in this release: the block meets every target below, the lock is
equal, the plan states the measured cell count and eviction cadence, the
tile store issues full lines beside the drain's reads, the hand-off views
carry plain SDC per mode and supply pins in the abstract, and the cell-list
check runs on the delivered netlist. What stays open is listed under Open
items.

## Targets

Figures are from the release run of commit 3ebbf83: the whole sign-off run
unless the last column names a project check of the same run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0 | +50.0 ps (func, SS) | sign-off |
| Hold slack, every mode, SS TT FF | >= 0 | +8.2 ps (func and shift, FF) | sign-off |
| Clock insertion delay, SS TT FF | <= 350 ps | 274 ps mean arrival at SS; 279.4 to 319.7 ps at SS | sign-off; `make clock-report` |
| Clock skew | <= 80 ps | 33.3 ps; 40.3 ps at SS by the clock report | sign-off; `make clock-report` |
| Port registers from the mean arrival | <= 40 ps (plan), 47 ps (sign-off) | 14.1 ps (func, SS) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 257.7 ps | sign-off |
| SLVT share | <= 35% | 4.08% | `make check-cells` on the delivered netlist |
| Cells outside the approved list | 0 | 0 | `make check-cells` |
| Static IR drop per rail | <= 3% | 2.67% VDD, 1.99% VSS, on an estimated bump map | sign-off |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | 934 | sign-off bench run test=workload |
| Die area, frozen outline | 35,245 to 35,246 um2 | 35,246 um2 | sign-off |
| Full-tile evictions, one bank | >= 320 per 1,000 cycles (bench) | 345 | sign-off bench run test=merge |
| DRC and router markers | 0 | 0 and 0 | sign-off |
| LVS, equivalence, crossings, gate-level runs | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100% and 100% | sign-off |
| Mutants caught, all and control | >= 85%, 70% | 100% (30 of 30), 100% (20 of 20) | sign-off |
| Four-state reset, scan shift through every chain | pass | pass, 32 of 32 chains | `make checks` |
| Power, stereo workload at TT | | 86.4 mW, 67.4 mW of it in the macros | sign-off |

## Open items

- The frozen netlist holds 72,989 cells and 24 macros, against the first
  estimate of about 50,000 instances. The plan's Cell count section gives the
  count by unit and its cause, the eviction queues and input FIFOs.
- Timing and power through the SRAM macros rest on typical-only views, and
  the IR drop on an estimated bump map. The block's 2.67% on VDD leaves the
  parent's grid 0.33% of the 3% per rail (integration notes, Power).
- Capture (`test_mode` high, `scan_en` low) is not a specified mode, has no
  constraints and has not been timed.
- The RTL check proves all but 36 of 90,230 compare points. Those 36 rest on
  20,000 random cycles.
- DRC ran on the command's sample of 74 of the die's 368 windows. Four more
  draws on the same database, all without a violation, bring the windows
  checked to 224 (`runs/drc_seeds.rst`).
- A fault that changes only the reset value of the flush request register is
  masked by the first cycle after reset, and no test can see it.
- The abstract obstructs M1 to M9 over the outline, the hand-off SDC is
  stricter than the committed constraints on output paths, and the Liberty
  views hold no power and no shift arcs. The integration notes give the
  details.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL; `make bench-4state` runs them in the four-state simulator |
| `make ci` | the test command: function checks, the queue unit bench, the port trace against release 1.0, synthesis, the flow through global placement, equivalence, early sign-off and the floorplan checks |
| `make queue-bench` | the queue module against a reference queue at DEPTH 4 and 6, five seeds of 10,000 cycles each; `queue-bench-small` runs DEPTH 2 and 3, `queue-bench-fault` shows the bench failing on two broken copies and `queue-bench-4state` runs it in the four-state simulator |
| `make port-trace` | every bench run once with the current RTL and once with the release 1.0 queue, comparing each change at the design's ports; `port-trace-fault` shows it failing on a late full flag |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off command and the project's own checks; `RELEASE=1` applies the release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make handoff` | the views in `build/views`: GDS, abstract LEF with supply pins, Liberty at SS, TT and FF, netlist, SPEF per corner, a plain SDC per mode, a pin list and a checksum list |
| `make handoff-check` | reads each hand-off SDC alone and compares its worst slack with the committed constraints' |
| `make check-cells` | cells off the approved list and the SLVT share of the delivered netlist, or of `CELLS_NETLIST` |
| `make clock-report` | insertion delay, skew and port registers at SS, TT and FF |
| `make doc-picture` | the layout picture above |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

`make handoff` writes each corner's Liberty view in a session of its own,
because with several corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the next level.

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
