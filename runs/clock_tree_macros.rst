Clock tree: macro clocks and insertion delay
============================================

The first clock trees on the placed database (``build/flow/2_place.odb``, 61% utilization after
placement) were built with the stage script as committed first: SLVT tree buffers, the root
buffer at the clock pin, a trunk to the core centre, and the 24 macro clock pins taken off
before the tree and put back on their own gated clock after it. Figures are at SS from
placement estimates, derates included.

Run 1
-----

Each tile store clocks its three macros through a gate of its own (``u_gate_sram``) that drives
no register. With the macro pins taken off, the gate had no load, so the tree balanced its clock
input like a register pin. Put back, the ICGx2 drove 82 fF of macro pins and wire on its own::

  3   82.35  543.26  185.42  499.57 ^ g_bank[7].u_bank.u_tile_store.u_gate_sram.u_icg/GCLK
            445.63   91.62  591.19 ^ g_bank[7].u_bank.u_tile_store.u_line_hi.u_macro/clk

The macros were clocked about 230 ps after the registers, so hold repair put 13,922 buffers on
the macro inputs. The tree builder also added a buffer between the clock pin and the root
buffer, and another on the trunk.

Fix
---

A clock buffer now drives the macros of such a gate from their centre, and the gate's clock
input is moved up the tree by the delay of the gate and that buffer, to the net whose arrival
comes nearest. Macros still earlier than the register mean by more than 20 ps get padding
buffers. The clock port and trunk nets are marked dont_touch with the root and centre buffers,
so the tree builder leaves them alone.

========================================= ========= ========= =========
Figure (SS, placement estimate)           Run 1     Run 2     Run 3
========================================= ========= ========= =========
Tree latency, registers (CTS-0901)        331-353   304-324   304-324
Mean register clock arrival (ps)          354       308       308
Macro clock arrival (ps)                  544-592   353-408   296-327
Hold buffers after the tree               13,922    10,701    9,278
Setup WNS after repair (ps)               -58.6     +24.5     +17.6
Hold WNS after repair (ps)                +5.6      +6.3      +5.9
========================================= ========= ========= =========

Run 2 had the drive buffer but not the move of the gate input. Run 3 has both. The 9,278 hold
buffers of run 3 are the macros' own hold time on about 1,600 inputs, close to the five a pin
that the floorplan leaves room for.

Routing of run 3
----------------

Global routing on M2 to M7 left no overflow (GRT-9010: 25 gcell edges over the adjusted capacity,
all with free tracks) and found no antenna violation. After repair the worst setup slack was
+56.2 ps and the worst hold slack +6.4 ps, SS and FF loaded together.

Detailed routing stopped at pin access::

  [ERROR DRT-0073] No access point for g_bank\[1\].u_bank.u_tile_store.u_line_lo.u_macro/rd_out[0]
  (fakeram7_128x64). 3005 pins have none ... 1 ports lie on no track of their layer.

The macros stand off the routing grid. The line macro of bank 0 is placed at (58.178, 114.21),
which puts its M4 pins between M4 tracks (pitch 0.048 um, offset 0.012 um), and no M5 track
crosses the 0.024 um wide pins. The macro origins must be snapped to the track grid in the
floorplan before the routed, extracted and ECO stages can run on this database.

Open
----

The tree is still close to the 350 ps insertion target at SS (the registers' own spread is
65 ps by the timer, CTS-0928). Routed figures at SS, TT and FF from extracted parasitics, by
the clock report, have not been taken on this database yet.
