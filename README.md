# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is one flat block, `mangabey_rop`, in ASAP7 on the
yield-approved cell list at 1.06 GHz (943 ps), with 24 SRAM macros.

![routed layout](doc/images/routed.png)

The block is **not signed off**: its last whole sign-off run failed, and the
rebuilt database has passed only some checks since. The RTL is frozen with a
229.824 x 153.36 um die. The open items are listed below.

## Targets

"Whole run" is the whole sign-off run recorded in `runs/signoff_first.rst`.
"Rebuilt" is the present database, with the scan enable tree, which passed
slack, electrical and DRC in later runs of those checks alone.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, every mode, SS TT FF | >= 0 | +22.7 ps (rebuilt); +56.9 ps (whole run) | `runs/eco_slew.rst`; whole run |
| Hold slack, every mode, SS TT FF | >= 0 | +6.1 ps (rebuilt); +3.6 ps (whole run, shift, FF) | `runs/eco_slew.rst`; whole run |
| Clock insertion delay, SS TT FF | <= 350 ps | at most 286.5 ps by the project's clock report (rebuilt); 259 ps mean arrival at SS (whole run) | `runs/eco_slew.rst`; whole run |
| Clock skew | <= 80 ps | 25.9 ps at SS by the clock report (rebuilt); 26.7 ps (whole run) | `runs/eco_slew.rst`; whole run |
| Port registers from the mean arrival | <= 40 ps (plan), 30 ps (sign-off) | 8.1 ps (rebuilt); 13.4 ps (whole run) | `runs/eco_slew.rst`; whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 244.2 ps (rebuilt); 31 scan enable pins up to 2.7 ps over (whole run) | `runs/eco_slew.rst`; whole run |
| SLVT share | <= 35% | 3.48% | project's cell check on the rebuilt netlist |
| Cells outside the approved list | 0 | 0 | project's cell check on the rebuilt netlist |
| Static IR drop per rail | <= 3% | 2.79% (19.6 mV), on an estimated bump map | `runs/signoff_first.rst` (database of the whole run) |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | 915 | whole run |
| DRC and router markers | 0 | 0 and 0 (rebuilt and whole run) | whole run; `build/so_final` |
| LVS, equivalence, crossings, coverage, mutants | pass | pass | whole run |

## Open items

- The whole sign-off run ended SIGNOFF FAIL. Slew on 31 scan enable pins
  missed 320 ps by up to 2.7 ps at SS. A scan_en buffer tree built after the
  stitch and a slew repair in the ECO stage fixed it, and the rebuilt
  database passed slack (36 of 36) and electrical in a later run of those
  checks (`runs/eco_slew.rst`). The rebuilt database has not been through a
  whole sign-off run, so the other figures in the table belong to the
  database before it. `runs/signoff.csv` holds the figures of that later run.
- In the whole run, gatesim, power and IR drop failed because the bench
  changed its inputs on the clock edge and raced the routed clock tree. With
  the bench fixed, a run of those three checks on the same database passed
  (24 of 24 gate-level runs, 89.7 mW, 2.79% drop).
- The synthesized netlist holds 72,359 cells and 29,415 registers, and the
  routed block 91,254 cells with 14,108 hold buffers, against the estimate of
  about 50,000 instances. ROWS is 2, the smallest allowed value.
- A bank takes about 316 evictions per 1,000 cycles when full tiles all go to
  it, below the plan's one eviction every two cycles, because the drain's
  reads share the macro ports. The block's workload target is met (915).
  This was measured by a variant of the bench's merge run and is not a
  committed check.
- Mutants 2 and 91 (victim order in the combine rows) survive. Mutant 102 (an
  extra line read in the tile store) is believed to change no output, which
  has not been proved.
- Timing and power that touch the SRAM macros rest on typical-only views and
  are estimates. The IR drop rests on an estimated bump map.
- The RTL check proves all but 36 of 90,230 compare points. Those 36 rest on
  20,000 random cycles.
- The hand-off views (`make handoff`) have not been built from the final
  database.
- Gatesim, power, IR drop, LVS and the clocks check have not been run on the
  rebuilt database. The project's clock report passed on it.

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL |
| `make ci` | the test command: function checks, synthesis, the flow through global placement, equivalence, early sign-off and the floorplan checks |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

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
