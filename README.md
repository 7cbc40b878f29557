# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list at 1.06 GHz (943 ps), with 24 SRAM macros.

![routed layout](doc/images/routed.png)

The block is signed off: the whole sign-off run on the present database
ended SIGNOFF PASS (`runs/signoff_second.rst`). The RTL is frozen with a
229.824 x 153.36 um die. Estimates and items not checked are listed below.

## Targets

Figures are from the whole sign-off run in `runs/signoff_second.rst`, unless
the last column names another source.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0 | +91.3 ps (func, SS) | whole run |
| Hold slack, every mode, SS TT FF | >= 0 | +5.3 ps (shift, FF) | whole run |
| Clock insertion delay, SS TT FF | <= 350 ps | 280 ps mean arrival at SS; at most 324.6 ps by the project's clock report | whole run; `make clock-report` |
| Clock skew | <= 80 ps | 39.2 ps; 45.4 ps at SS by the clock report | whole run; `make clock-report` |
| Port registers from the mean arrival | <= 40 ps (plan), 47 ps (sign-off) | 10.8 ps | whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 265.1 ps | whole run |
| SLVT share | <= 35% | 5.21% | `make check-cells` on the routed netlist |
| Cells outside the approved list | 0 | 0 | `make check-cells` on the routed netlist |
| Static IR drop per rail | <= 3% | 2.80% (19.6 mV), on an estimated bump map | whole run |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | 915 | whole run |
| DRC and router markers | 0 | 0 and 0 | whole run |
| LVS, equivalence, crossings, gate-level runs | pass | pass | whole run |
| Coverage, lines and branches | >= 90% | 100% and 100% | whole run |
| Mutants caught, all and control | >= 85%, 70% | 100% (30 of 30), 95% (19 of 20) | whole run |

## Open items

- The synthesized netlist holds 72,902 cells and 29,415 registers, and the
  routed block 93,679 placed cells, against the estimate of about 50,000
  instances. ROWS is 2, the smallest allowed value.
- A bank takes about 316 evictions per 1,000 cycles when full tiles all go to
  it, below the plan's one eviction every two cycles, because the drain's
  reads share the macro ports. The block's workload target is met (915), and
  merged evictions reach 504 per 1,000 cycles in the bench's merge run. The
  full-tile figure was measured by a variant of the merge run on an earlier
  database and is not a committed check.
- Mutant 102 (an extra line read in the tile store) survives. By reading the
  RTL it changes no output, which has not been proved by a tool: the sign-off
  command's own proof stopped at its time limit.
- Timing and power that touch the SRAM macros rest on typical-only views and
  are estimates. The IR drop rests on an estimated bump map.
- The RTL check proves all but 36 of 90,230 compare points. Those 36 rest on
  20,000 random cycles.
- DRC ran on 74 of the die's 368 windows, as the command does for a die of
  this size.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL |
| `make ci` | the test command: function checks, synthesis, the flow through global placement, equivalence, early sign-off and the floorplan checks |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

`make handoff` writes each corner's Liberty view in a session of its own,
because with several corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the next level. The views of
the present database were built this way.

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
- `runs/`: the table of runs and a record of each run that decided something
