# Mangabey-ROP

Mangabey-ROP is one render-output slice of a headset GPU. It takes shaded 2x2
quads, writes each quad into every layer of a layered render target (two eye
views and up to six more layers), combines partial writes into lines and 4x4
tiles in eight banks, and sends the tiles to its L2 slice over a 256-bit credit
link with byte enables. It is built as one flat block, `mangabey_rop`, in ASAP7
on the yield-approved cell list at 1.06 GHz, with 24 SRAM macros.

The block is **not signed off**. The status of each target is in the table
below and the open items in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup slack, SS, all modes | >= 0 | not yet run | |
| Hold slack, SS and FF | >= 0 | not yet run | |
| Clock insertion delay | <= 350 ps | not yet run | |
| Clock skew | <= 80 ps | not yet run | |
| SLVT share | <= 35% | not yet run | |
| Cells outside the approved list | 0 | not yet run | |
| Static IR drop per rail | <= 3% | not yet run | |
| Throughput, stereo workload | >= 900 quads per 1,000 cycles | not yet run | |

## Use

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL |
| `make ci` | the test command: function checks, synthesis, the flow through global placement, equivalence, early sign-off and the floorplan checks |
| `make signoff` | every stage from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |

Build results go to `build/`, which should be a link to a folder under
`/var/cache`.

## Required tools

The sign-off command `signoff` (only `SIGNOFF PASS` is signed off), OpenROAD,
KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, plus the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in `tools/README.rst`. `make model` also needs
rumur.

## Documents

- `doc/plan.rst`: the specification, with its budgets, floorplan and clocking
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers them
- `runs/`: the table of runs and a record of each run that decided something
