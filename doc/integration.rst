Mangabey-ROP integration
========================

Mangabey-ROP (``mangabey_rop``) is one of the four render-output slices of a
headset GPU and enters the chip as a hard block in ASAP7. It is one flat level
of 69,664 placed standard cells, 805 of them spares, and 24 SRAM macros in a
229.824 x 153.36 um outline. One layout is sold at two speed grades, with
``clk`` at 1.06 GHz (943 ps) or at 1.2 GHz (833 ps), and ``pclk`` runs its
APB slave at 200 MHz in both. The port behaviour is specified in
Mangabey-ROP interface, and the budgets, floorplan and clocking are derived
in Mangabey-ROP plan. Neither is repeated here.

Release 1.5 is commit cbd122c, and it is not signed off. Its release run
(``make signoff`` in a clean clone) ended SIGNOFF OPEN at both grades: the
stereo workload's throughput (826 quads per 1,000 cycles against 900) and,
at 1.06 GHz, the power goal of 78.1 mW (80.2 mW) are open, and every other
check passed (run record Release 1.5). Its figures come from the release
candidate run (``make signoff`` in a clean clone of commit 2b229de, whose
RTL, scripts and constraints release 1.5 keeps), whose final DEF the
release run rebuilt byte for byte, and from the project's make rules and
the flow's timer on that run's database. The candidate built every stage
from the approved libraries to GDS with the layout closed at 833 ps. Each table names its source. Release 1.4 is commit 0b3c57d
(run record Release 1.4). Tables that still name release 1.3 (commit
c4dc8f6), release 1.2 (commit f09b79b) or the closure run, which is release
1.2's (commit f4c3d1b, whose database release 1.2's release run rebuilt
byte for byte), describe content that the later releases did not change.

Release 1.1 (commit 5e48217) and release 1.0 (commit 3ebbf83) are given
from their release runs where the notes compare them.

.. figure:: images/layout.png

   Release 1.5's layout, drawn by ``make doc-picture`` from the final
   database of the release candidate run. Each
   colour is the closed area of one unit's named cells, and the rest of the
   logic is dark grey. The macros are numbered by bank, and the spare
   islands are the yellow boxes, drawn larger than they are. Pins are drawn
   as ticks outside their edge, and the white line runs from the ``clk`` pin
   to the root buffer and along the trunk to the core centre.

Release 1.5
-----------

Release 1.5 drops into release 1.4's place at both grades. The outline,
macro positions, M8 and M9 straps, bump map, clock entry, the 645 signal
pins, the scan ports, the chain count and the chain lengths are those of
release 1.4, and so are the 45 spare islands and the revision ties (section
ECO resources). The ID still reads 0x524F5001. Three things changed:

- ``status_busy`` rises in the cycle after a quad is accepted or a flush
  starts, one cycle earlier than in release 1.4, and falls as before. Every
  other port behaves cycle for cycle as before: the port trace of the twelve
  bench runs against release 1.1's RTL, with the same change applied to it,
  finds no difference.
- The testbench's stereo workload draws triangles off the tile grid
  (Mangabey-ROP interface, section Throughput). On it the block sustains
  826 quads per 1,000 cycles, under the goal of 900, and draws 80.2 mW at
  1.06 GHz, over the goal of 78.1 mW (run record Stereo workload off the
  tile grid). Release 1.4's database draws 79.9 mW on the same workload.
- The ECO stage times shift-mode hold on parasitics that it extracted from
  the database as it stands.

The RTL change moves synthesis across the block, so the netlist, placement
and tree differ from release 1.4's.

==================================== ====================== ====================== ======================
Item                                 Release 1.4            Release 1.5, 1.06 GHz  Release 1.5, 1.2 GHz
==================================== ====================== ====================== ======================
Placed cells (no fill or tap)        71,133                 69,664                 69,664
Spare cells among them               805                    805                    805
Cell area                            14,544.1 um2           14,446.5 um2           14,446.5 um2
SLVT share                           2.88%                  2.72%                  2.72%
Hold buffers                         2,762                  1,386                  1,386
Scan flops, longest of 32 chains     29,559, 951            29,559, 951            29,559, 951
Utilization after routing            60.8%                  60.5%                  60.5%
Power, workload at TT                77.8 / 87.0 mW         80.2 mW                90.7 mW
Setup slack, func, SS                +101.5 / +40.3 ps      +132.8 ps              +31.3 ps
Hold slack, func and shift, FF       +10.7 ps               +10.3 ps               +10.3 ps
``clk`` mean arrival, SS / FF        283.3 / 191.4 ps       299.8 / 201.9 ps       299.8 / 201.9 ps
``clk`` arrival range, SS, report    229.0 to 305.3 ps      249.5 to 314.9 ps      249.5 to 314.9 ps
Macros ahead of the mean, SS / FF    39.3 / 23.5 ps         39.9 / 26.9 ps         39.9 / 26.9 ps
IR drop, VDD and VSS                 1.54/1.59, 1.72/1.78%  1.59/1.63%             1.78/1.84%
==================================== ====================== ====================== ======================

Release 1.4's column gives its two grades as 1.06 GHz / 1.2 GHz where they
differ, and its power is that of the earlier, tile-aligned workload.
Release 1.5's comes from the release candidate run's reports and from
``make check-cells``, ``make clock-report`` and ``make hold-buffers`` on
its database. The ``clk`` arrivals are those of the clock report, whose
range includes the macro clock pins.

================== ========== ======= ======= ======== ======= =======
Added at           Release    Macro   Scan    Crossing Other   Total
================== ========== ======= ======= ======== ======= =======
Placement          1.4        1       1       1        6       9
Placement          1.5        0       1       0        2       3
Clock tree         1.4        427     135     2        1,588   2,152
Clock tree         1.5        70      114     6        1,006   1,196
Global routing     1.4        21      14      30       533     598
Global routing     1.5        0       9       115      55      179
ECO                1.4        0       3       0        0       3
ECO                1.5        0       7       0        1       8
Final database     1.4        449     153     33       2,127   2,762
Final database     1.5        70      131     121      1,064   1,386
================== ========== ======= ======= ======== ======= =======

The count takes every HB cell and every buffer added after placement that
feeds only scan, macro or crossing endpoints (``make hold-buffers``). The
placement rows are placement buffers that hold repair later resized to HB
cells.

Hold for the parent
~~~~~~~~~~~~~~~~~~~

Hold at FF is +10.3 ps in both modes at sign-off, against release 1.4's
+10.7 ps and release 1.1's +6.3 ps, to which the parent balanced. A parent
balanced to release 1.1's views needs no extra hold margin for the block's
own paths. The mean ``clk`` arrival by the clock report is 299.8 ps at SS
and 201.9 ps at FF, against release 1.4's 283.3 and 191.4 ps and release
1.1's 305.9 and 206.0 ps, so the block's registers are clocked 16.5 ps
later at SS and 10.5 ps later at FF than a parent balanced to release 1.4's
views assumes (6.1 and 4.1 ps earlier against release 1.1's). Against
release 1.4's views that overstates the hold of the parent's paths into the
block by as much at FF and the setup of its paths out of the block by as
much at SS. The hand-off views give each corner's arrivals, and a parent
balanced to them again needs no such allowance.

Release 1.4
-----------

Release 1.4 drops into release 1.3's place at both grades. Every port
behaves cycle for cycle as before (the port trace of the twelve bench runs
against release 1.1's RTL finds no difference), the ID reads 0x524F5001,
and the outline, macro positions, M8 and M9 straps, bump map, clock entry,
the 645 signal pins, the scan ports, the chain count and the chain lengths
are those of release 1.3. It adds what a metal-only change needs (section
ECO resources, run record Spare cell islands (release 1.4)):

- 805 spare cells, fixed by the floorplan stage before global placement:
  797 in 45 islands across the banks, the front end, the crossbar channel,
  the link and the register region, and 8 spare ties beside the revision
  ties.
- The ID revision field from eight tie cells behind ``rop_revision``, held
  through synthesis, each beside a spare tie of the opposite value.
- The scan stitch, restitch and the stage and project checks skip the
  spares by their prefix and count them.

HB cells are barred as placement's port and design rule buffers again,
because on two placements they drew more power than plain buffers (run
record Release 1.4 trials). The eight held ties change synthesis across the
block, so the netlist, placement and tree differ from release 1.3's.

==================================== ====================== ====================== ======================
Item                                 Release 1.3            Release 1.4, 1.06 GHz  Release 1.4, 1.2 GHz
==================================== ====================== ====================== ======================
Placed cells (no fill or tap)        68,187                 71,133                 71,133
Spare cells among them               0                      805                    805
Cell area                            14,281.0 um2           14,544.1 um2           14,544.1 um2
SLVT share                           2.98%                  2.88%                  2.88%
Hold buffers                         1,577                  2,762                  2,762
Scan flops, longest of 32 chains     29,559, 951            29,559, 951            29,559, 951
Utilization after routing            60.0%                  60.8%                  60.8%
Power, workload at TT                77.9 / 87.1 mW         77.8 mW                87.0 mW
Setup slack, func, SS                +111.2 / +47.4 ps      +101.5 ps              +40.3 ps
Hold slack, func and shift, FF       +10.8 ps               +10.7 ps               +10.7 ps
``clk`` mean arrival, SS / FF        298.7 / 201.4 ps       283.3 / 191.4 ps       283.3 / 191.4 ps
``clk`` arrival range, SS, report    246.5 to 314.0 ps      229.0 to 305.3 ps      229.0 to 305.3 ps
Macros ahead of the mean, SS / FF    43.6 / 29.2 ps         39.3 / 23.5 ps         39.3 / 23.5 ps
IR drop, VDD and VSS                 1.54/1.59, 1.72/1.78%  1.54/1.59%             1.72/1.78%
==================================== ====================== ====================== ======================

Release 1.3's column gives its two grades as 1.06 GHz / 1.2 GHz where they
differ. Release 1.4's comes from its release run's reports and from
``make check-cells``, ``make clock-report`` and ``make hold-buffers`` on the
release database. The ``clk`` arrivals are those of the clock report, whose
range includes the macro clock pins.

================== ========== ======= ======= ======== ======= =======
Added at           Release    Macro   Scan    Crossing Other   Total
================== ========== ======= ======= ======== ======= =======
Placement          1.3        39      0       1        596     636
Placement          1.4        1       1       1        6       9
Clock tree         1.3        5       99      3        725     832
Clock tree         1.4        427     135     2        1,588   2,152
Global routing     1.3        0       17      26       23      66
Global routing     1.4        21      14      30       533     598
ECO                1.3        0       7       33       3       43
ECO                1.4        0       3       0        0       3
Final database     1.3        44      123     63       1,347   1,577
Final database     1.4        449     153     33       2,127   2,762
================== ========== ======= ======= ======== ======= =======

The count takes every HB cell and every buffer added after placement that
feeds only scan, macro or crossing endpoints (``make hold-buffers``).
Release 1.3's placement row is the HB cells that its placement used as port
and design rule buffers. Release 1.4's is 9 placement buffers that hold
repair later resized to HB cells.

Release 1.3
-----------

Release 1.3 drops into release 1.2's place at both grades. Its RTL is
release 1.2's file for file, whose port trace of the twelve bench runs
against release 1.1's RTL finds no difference at any port (run record Port
trace against release 1.1). The outline, macro positions, M8 and M9 straps,
bump map, clock entry, the 645 signal pins, the scan ports, the chain count
and the chain lengths are those of release 1.2. Only the layout flow
changed, to remove the hold buffers at their causes (run records Hold
repair (release 1.3), Hold repair padding and the sign-off hold difference,
Hold repair trials (release 1.3)):

- The scan chains are stitched again in the clock tree stage, after the tree
  and before any hold repair, in the order of a walk down the tree (section
  Scan).
- The 24 macro clock pins lead the register mean by a designed 35 ps at SS.
  The tag and line gates move up the tree with their drive buffers, and pads
  ahead of the drive buffers bring each within 10 ps of its target.
- Every hold repair is confined to the endpoints under their margins: 11.5
  ps for registers, 10.5 ps for macro inputs, 12.5 ps for clock gate enables,
  13 ps for output ports and 20 ps for the pclk to clk crossing in shift
  mode, each the +6.3 ps target plus the largest flow-to-sign-off difference
  measured for its class. Every hold buffer keeps 20 ps of setup at SS and
  833 ps, and the ECO puts buffers in by hand, in rounds.
- The ECO moves SLVT logic cells with 60 ps of setup at SS to LVT.

==================================== ====================== ====================== ======================
Item                                 Release 1.2            Release 1.3, 1.06 GHz  Release 1.3, 1.2 GHz
==================================== ====================== ====================== ======================
Placed cells (no fill or tap)        79,439                 68,187                 68,187
Cell area                            14,980.5 um2           14,281.0 um2           14,281.0 um2
SLVT share                           4.34%                  2.98%                  2.98%
Hold buffers, extended count         12,582                 1,577                  1,577
Scan flops, longest of 32 chains     29,559, 951            29,559, 951            29,559, 951
Utilization after routing            62.1%                  60.0%                  60.0%
Power, workload at TT                78.1 / 87.3 mW         77.9 mW                87.1 mW
Setup slack, func, SS                +132.8 / +49.3 ps      +111.2 ps              +47.4 ps
Hold slack, func and shift, FF       +3.8 ps                +10.8 ps               +10.8 ps
``clk`` mean arrival, SS / FF        293.0 / 197.5 ps       298.7 / 201.4 ps       298.7 / 201.4 ps
``clk`` arrival range, SS, report    283.6 to 315.0 ps      246.5 to 314.0 ps      246.5 to 314.0 ps
Macros ahead of the mean, SS / FF    padded to the mean     43.6 / 29.2 ps         43.6 / 29.2 ps
IR drop, VDD and VSS                 1.54/1.59, 1.72/1.78%  1.54/1.59%             1.72/1.78%
==================================== ====================== ====================== ======================

Release 1.2's column gives its two grades as 1.06 GHz / 1.2 GHz where they
differ. Release 1.3's comes from its release run's reports and from
``make check-cells``, ``make clock-report`` and ``make hold-buffers`` on
T12's copy of the database. The ``clk`` arrivals are those of the clock
report, whose range includes the macro clock pins.

================== ========== ======= ======= ======== ======= =======
Added at           Release    Macro   Scan    Crossing Other   Total
================== ========== ======= ======= ======== ======= =======
Placement          1.2        52      0       3        558     613
Placement          1.3        39      0       1        596     636
Clock tree         1.2        1,231   5,973   0        271     7,475
Clock tree         1.3        5       99      3        725     832
Global routing     1.2        229     3,935   22       200     4,386
Global routing     1.3        0       17      26       23      66
ECO                1.2        0       0       108      0       108
ECO                1.3        0       7       33       3       43
Final database     1.2        1,512   9,908   133      1,029   12,582
Final database     1.3        44      123     63       1,347   1,577
================== ========== ======= ======= ======== ======= =======

The count takes every HB cell, including the port and design rule buffers
that placement makes of HB cells, and every buffer added after placement
that feeds only scan, macro or crossing endpoints (``make hold-buffers``).

Outline and layers
------------------

================================ ============================================ =============================================
Item                             Value                                        Source
================================ ============================================ =============================================
Die                              229.824 x 153.36 um (35,246 um2)             ``build/flow/5_final.def``, release 1.5
Core                             x 1.08 to 228.744 um, y 0.81 to 152.55 um    floorplan log of release 1.5
Rows                             562 rows of 4,216 sites (0.054 x 0.27 um)    ``flow/settings.tcl``
Macros                           16 fakeram7_128x64 and 8 fakeram_32x46,      ``build/flow/5_final.def``, release 1.5
                                 three per bank at the north and south edges
Standard cells                   69,664, of which 2.72% SLVT and 805 spares   ``make check-cells``, release 1.5
Tap and end cells                4,804                                        ``make check-cells``, release 1.5
Utilization after routing        60.5%                                        sign-off report, release 1.5
================================ ============================================ =============================================

Signals and the clock use M1 to M7. M8 and M9 carry only the supply grid,
and the block's supply pins are its M9 straps. The abstract obstructs every
layer from M1 to M9 over the whole outline, with the signal pins at the die
edge and the VDD and VSS straps on M9 as pins. The parent therefore places
nothing over the block and routes no signal across it.

======== ===================================================== ==========================================================
Layer    Inside the block                                      Use by the parent above the block
======== ===================================================== ==========================================================
M1, M2   cell pins, supply rails on every row, signal routes   none
M3 to M7 signal and clock routes, supply straps on M5 to M7,   none
         signal pins on M4 to M7 at the die edge
M8       horizontal supply straps                              none
M9       vertical supply straps, which are the supply pins     connections onto the VDD and VSS strap pins only
Pad      not used                                              bumps and their vias onto the M9 straps
======== ===================================================== ==========================================================

The straps take 3.2 um of every 10.8 um on M9 and of every 5.4 um on M8, where
1.1 um is left between neighbouring straps. The 7.6 um between the M9 straps
could carry parent signals across the block, but only with an abstract that
leaves those tracks open, which the present hand-off does not write.

Pins
----

Every signal pin lies on the die edge, on M5 and M7 at the north and south
edges and on M4 and M6 at the west edge. Pin shapes are 24 nm wide on M4 and
M5 and 32 nm wide on M6 and M7. The east edge carries no pin.

======= ====== ====== ======= =======
Layer   West   North  South   Total
======= ====== ====== ======= =======
M4      93                    93
M5             88     189     277
M6      73                    73
M7             66     136     202
======= ====== ====== ======= =======

Pin counts, positions and registers are those of the closure run's
database. The counts come from the pin list that ``make handoff`` writes.
Positions are pin centres along the edge, as ``make doc-picture`` prints them
from ``build/flow/5_final.def``, and the register column follows each port
through its buffers to the first registers in the final database. The
positions are release 1.0's, pin for pin.

======================================= ===== ====== ==================== ==================================================
Ports                                   Edge  Layers Position (um)        Register behind the pins
======================================= ===== ====== ==================== ==================================================
quad_* inputs                           west  M4, M6 y 61.712 to 91.664   input stage skid buffer entries
                                                                          (``u_quad_in.u_skid``)
quad_ready                              west  M4     y 88.332             skid buffer ready flop (``u_quad_in.u_skid``)
l2_valid, l2_addr, l2_data, l2_byte_en  south M5, M7 x 104.940 to 144.876 link output register (``u_link``)
l2_credit                               south M5     x 106.764            link credit input register (``u_link``)
flush_req                               north M5     x 21.036             flush request register (``u_flush_ctl``)
flush_done, status_busy                 north M5, M7 x 20.940 to 21.008   flush control (``u_flush_ctl``)
apb_*                                   north M5, M7 x 5.904 to 20.496    APB slave (``u_apb``), on pclk
pclk                                    north M7     x 13.968             first of 12 delay buffers (``pclk_delay6783``)
rst_n                                   north M5     x 15.852             ``u_core_reset_sync``
presetn                                 north M7     x 16.016             ``u_apb_reset_sync``, ``u_apb_core_reset_sync``
scan_in                                 north M5, M7 x 1.164 to 20.752    first flop of each chain
scan_out                                north M5, M7 x 10.128 to 12.588   last flop of each chain, through an AND with
                                                                          scan_en and a pin buffer
scan_en                                 north M7     x 20.880             SE of every flop and clock gate, through a tree
test_mode                               north M5     x 16.332             bypass of the three reset synchronizers
clk                                     north M7     x 227.856            root buffer ``clk_root6728`` (BUFx24_ASAP7_75t_SL)
======================================= ===== ====== ==================== ==================================================

The north pins are not in bus order. From west to east the scan pins run
scan_in[9] down to scan_in[3], scan_in[31], scan_in[30], scan_in[2],
scan_in[29] down to scan_in[20], the 32 scan_out pins in no index order,
scan_in[1], scan_in[19] down to scan_in[10], and scan_in[0]. The position of
every bit is in the abstract.

The port budgets of ``constraints/func.sdc`` count from the mean clock
arrival at the block's registers, not from the clock pin. At SS that mean is
293.0 ps after the ``clk`` pin in the closure run (see Clocks). Every minimum
delay is 0. The budgets are the same at both grades, except those of the
``clk`` scan ports, which take half the ``clk`` period. The hand-off SDC gives
the same budgets against the ideal clock edge (see Views).

======================================= ===== ================= ==================
Ports                                   Clock Input delay (ps)  Output delay (ps)
======================================= ===== ================= ==================
quad inputs, quad_ready                 clk   380               380
l2_valid, l2_addr, l2_data, l2_byte_en  clk                     340
l2_credit                               clk   400
flush_req, flush_done, status_busy      clk   515               515
APB                                     pclk  2,000             2,000
scan_in, scan_out 0 to 30, 1.06 GHz     clk   471.5             471.5
scan_in, scan_out 0 to 30, 1.2 GHz      clk   416.5             416.5
scan_in[31], scan_out[31]               pclk  2,500             2,500
======================================= ===== ================= ==================

rst_n and presetn are held to one ``clk`` period from the pin (943 ps at
1.06 GHz, 833 ps at 1.2 GHz) with no hold check. The timing assumes a
BUFx2_ASAP7_75t_R driving every input, a BUFx4_ASAP7_75t_R driving ``clk``
and ``pclk``, and 10 fF on every output. In shift mode every port has
4,000 ps of input and output delay against a 10 ns period at both grades.

Power
-----

The block has one supply pair, VDD at 0.7 V nominal and VSS. Both nets are
pins on their M9 straps, which run over the height of the core.

===== ====== ========== ======================================= =====================
Net   Straps Width (um) Centres (x, um)                         Extent (y, um)
===== ====== ========== ======================================= =====================
VDD   21     1.6        11.88 to 227.88, every 10.8             0.801 to 152.81
VSS   21     1.6        6.48 to 222.48, every 10.8              0.801 to 152.559
===== ====== ========== ======================================= =====================

The pins are read from the abstract of ``make handoff`` and the strap layers
below them from ``build/flow/5_final.def``, both of the closure run's
database. Widths and pitches are set in ``flow/settings.tcl``.

======== ========== ========== ======================== =================================
Layer    Direction  Width (um) Pitch per net (um)       First VDD and VSS centres (um)
======== ========== ========== ======================== =================================
M1, M2   horizontal 0.018      0.54 (every row)         y 1.08 and 0.81
M5       vertical   0.12       2.16                     x 3.16 and 2.08
M6       horizontal 0.288      4.32                     y 4.47 and 2.31
M7       vertical   0.544      5.4                      x 6.48 and 3.78
M8       horizontal 1.6        5.4                      y 6.21 and 3.51
M9       vertical   1.6        10.8                     x 11.88 and 6.48
======== ========== ========== ======================== =================================

M8 carries 28 straps of each net, VDD from y = 6.21 to 152.01 and VSS from
y = 3.51 to 149.31. Release 1.1 had them every 10.8 um, from y = 11.61 (VDD)
and 6.21 (VSS).

The static drop was computed in each grade's whole sign-off with ideal
supplies at feed points on the M9 straps, which an estimated bump map gives
(``[power]`` sources in ``signoff/mangabey_rop.common.toml``, shared by both
grades). Bumps stand in rows 50 um apart, and each feeds its strap at two
points 12 um apart. That makes 17 VDD bumps with 34 feed points and 15 VSS
bumps with 30.

=================== =============================================== ==========================================
Feed points (y, um) VDD bumps (x, um)                               VSS bumps (x, um)
=================== =============================================== ==========================================
14 and 26           11.88, 55.08, 98.28, 141.48, 184.68, 227.88     28.08, 71.28, 114.48, 157.68, 200.88
64 and 76           33.48, 76.68, 119.88, 163.08, 206.28            49.68, 92.88, 136.08, 179.28, 222.48
114 and 126         11.88, 55.08, 98.28, 141.48, 184.68, 227.88     28.08, 71.28, 114.48, 157.68, 200.88
=================== =============================================== ==========================================

The drops of the two levels add, and each rail may drop 3% (21.0 mV) from the
bumps to the cells. The block's drop was computed with ideal supplies at its
feed points, so the parent's grid, from the bumps to the block's M9 straps,
may drop no more than what the table leaves. At 1.2 GHz the block is held to
release 1.0's drop (2.67% on VDD, 1.99% on VSS), so that the parent keeps at
least the share that release 1.0 left it, 0.33% on VDD and 1.01% on VSS.
``make ir-share`` checks each rail of the 1.2 GHz report against those bounds,
and it passed in release 1.5's release candidate run (pass VDD: 1.7843 % (at most 2.67) pass VSS: 1.8401 % (at most 1.99)).

======== ===== ================= ======================= ========================================
Grade    Rail  Drop in the block Left for the parent     Source
======== ===== ================= ======================= ========================================
1.06 GHz VDD   1.59% (11.1 mV)   1.41% (9.9 mV)          1.06 GHz sign-off report, release 1.5
1.06 GHz VSS   1.63% (11.4 mV)   1.37% (9.6 mV)          1.06 GHz sign-off report, release 1.5
1.2 GHz  VDD   1.78% (12.5 mV)   1.22% (8.5 mV)          1.2 GHz sign-off report, release 1.5
1.2 GHz  VSS   1.84% (12.9 mV)   1.16% (8.1 mV)          1.2 GHz sign-off report, release 1.5
======== ===== ================= ======================= ========================================

At 1.2 GHz the parent keeps 0.89% more than release 1.0's share on VDD and 0.15% more on VSS. The worst point of VDD is the tag macro of bank 6 in the
south row and that of VSS the tag macro of bank 3 in the north row, at both
grades. Every figure rests on the estimated bump map and moves with the
package's own.

================================== ========== ========== ==================================================
Power, stereo workload at TT       1.06 GHz   1.2 GHz    Source
================================== ========== ========== ==================================================
Block                              80.2 mW    90.7 mW    sign-off reports of release 1.5
SRAM macros                        60.6 mW    68.4 mW    as above
Logic                              19.6 mW    22.3 mW    the two rows above
Spare cells' leakage               0.0002 mW  0.0002 mW  ``make spare-power``
================================== ========== ========== ==================================================

Each grade runs the same workload with ``clk`` at its own period. The
1.06 GHz figure is over the goal of 78.1 mW, which was set on the earlier,
tile-aligned workload (run record Stereo workload off the tile grid). The macro
power is what their Liberty views and the limits state, so it is an
estimate. The 1.2 GHz limits scale the macros' power with the clock rate, to
1.36 mW for a fakeram7_128x64 and 0.91 mW for a fakeram_32x46, against 1.2
and 0.8 mW at 1.06 GHz.

Clocks
------

``clk`` enters at the northeast corner, where the clock spine taps the slice.
The pin drives one root buffer through about 3.7 fF of wire, and a trunk on M6
and M7 with double width and spacing runs from that buffer to a second one of
the same size at the core centre. A balanced tree with one level of clock
gate per register hangs below it, and the 24 macro clock pins are on the
register tree. ``pclk`` enters on the north edge above the front end and
passes 12 delay buffers at the pin, which bring its registers to within
the 20 ps window of the mean ``clk`` arrival at SS (6.0 ps before it by the
clock report), because shift mode times the APB crossing as one domain.

===== ================= ===================== ===================== ===================== =====================
Pin   Driver assumed    Load, SS / TT / FF    Slew rise/fall, SS    Slew rise/fall, TT    Slew rise/fall, FF
                        (fF)                  (ps)                  (ps)                  (ps)
===== ================= ===================== ===================== ===================== =====================
clk   BUFx4_ASAP7_75t_R 5.5-6.0 / 5.7-6.2 /   32.8 / 29.5           21.9 / 19.9           16.2 / 15.1
                        6.0-6.5
pclk  BUFx4_ASAP7_75t_R 0.8-0.9 / 0.8-1.0 /   14.3 / 15.7           9.6 / 10.0            7.1 / 7.0
                        0.9-1.0
===== ================= ===================== ===================== ===================== =====================

The driver is set in ``constraints/func.sdc``, ``constraints/shift.sdc`` and
the limits of both grades. Loads and slews are the timer's on the closure
run's final database, with ``constraints/func.sdc`` and each corner's SPEF
(``report_net`` and the slew at the port). The same session at SS on release
1.1's database gave its figures again (5.3-5.9 fF and 32.1 / 29.0 ps on
``clk``). The block was closed with these edges and with 30 ps of setup and
10 ps of hold uncertainty on each clock. A spine that delivers a slower edge,
or more jitter than that uncertainty covers, needs the block's timing rerun
with its own figures.

====== ===== ======= ========= ========== ========= ========== ===================
Corner Clock Sinks   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Port registers from
                                                               the mean (ps)
====== ===== ======= ========= ========== ========= ========== ===================
SS     clk   29,496  249.5     299.8      314.9     65.4       9.9
SS     pclk  87      293.1     293.8      294.6     1.5        0.8
TT     clk   29,496  196.0     235.5      248.0     52.0       8.9
TT     pclk  87      213.2     213.8      214.6     1.4        0.7
FF     clk   29,496  167.9     201.9      213.3     45.5       9.3
FF     pclk  87      166.7     167.4      168.1     1.4        0.7
====== ===== ======= ========= ========== ========= ========== ===================

The insertion delays are those of ``make clock-report`` on release 1.5's
database, from the clock pin to the clock pins of the registers and
macros, with each corner's SPEF. They do not depend on the grade. They carry
the late derate of 1.05 from ``constraints/func.sdc``. The 24 macro clock
pins lead the register mean by design, by 39.9 ps at SS, 31.3 ps at TT and
26.9 ps at FF (259.9, 204.3 and 175.0 ps on average), and they set the
minimum of each ``clk`` row, so the skew column includes that lead. Release
1.2's report at TT without the derate lines gave 212.0, 219.3 and 233.6 ps
for ``clk``; it was not run again. The mean is the figure to balance against
at the spine, since the port budgets count from it. Release 1.5's 1.06 GHz
sign-off report gives 280.4 ps of mean ``clk`` arrival at SS, 24.9 ps of
skew, and port registers at most 14.6 ps from the mean in the worst mode.

In functional mode ``pclk`` runs at 200 MHz and is asynchronous to ``clk``
(Mangabey-ROP interface, section Ports). In shift mode both clocks come from
the tester at 100 MHz and in phase, with ``scan_en`` and ``test_mode`` high
(``constraints/shift.sdc``), so the tester must drive the two pins from one
edge. Hold in shift mode closed with these margins.

========================== ====== ========== ==============================================
Shift mode                 Corner Hold (ps)  Source
========================== ====== ========== ==============================================
Sign-off, both grades      FF     +10.3      as in the table under Release 1.5
Flow's timer               FF     +11.5      ``make handoff-check``, release 1.5
========================== ====== ========== ==============================================

Resets
------

``rst_n`` and ``presetn`` are asynchronous at their pins, and each enters
every domain that it resets through a two-flop reset synchronizer. In the
functional mode the path from each pin to its synchronizers is held to one
``clk`` period with no hold check, so the parent may assert and release
either reset at any time and in any relation to the clocks, with ``rst_n``
low for at least two ``clk`` cycles and ``presetn`` for at least three
``pclk`` cycles.

======== ===================================== ============================ ======================================
Pin      Domain                                Synchronizer                 Clock of the synchronizer
======== ===================================== ============================ ======================================
rst_n    clk domain                            ``u_core_reset_sync``        clk, through the always-enabled gate
                                                                            ``u_sync_gate``
presetn  pclk domain                           ``u_apb_reset_sync``         pclk
presetn  clk half of the APB crossing          ``u_apb_core_reset_sync``    clk, through ``u_sync_gate``
======== ===================================== ============================ ======================================

After power-up each reset may be applied alone. What the block does then,
including the reset that the L2 slice must apply to its side of the link
with ``rst_n``, is given in Mangabey-ROP interface, sections Resets and
Where requests meet. With ``test_mode`` high an AO22 cell of the kit bypasses
each synchronizer, so both pins act directly, and in shift mode the tester
drives them as inputs timed against the shift clocks.

Scan
----

Every flop is a scan flop (SDFH), swapped in after the floorplan and stitched
by location after global placement into 32 chains, each within one clock
domain. Once the clock tree is built, and before any hold repair, the chains
are stitched again in the order of a walk down the tree, the flops under one
parent buffer of the tree together, so that consecutive flops share a leaf
driver or at least a parent buffer. Only the SI pins and the scan_out gates' data inputs are rewired.
The chain lengths are those of release 1.1, and the order follows release
1.5's tree. The 90 spare flops are on no chain.

====== ===== ================ ==============================================
Flops  Clock Data at scan_out Chains
====== ===== ================ ==============================================
950    clk   true             0, 3, 6, 10, 13, 17, 20, 24 and 27
951    clk   inverted         1, 2, 4, 5, 7 to 9, 11, 12, 14 to 16, 18, 19,
                              21 to 23, 25, 26 and 28 to 30
87     pclk  inverted         31
====== ===== ================ ==============================================

Release 1.5's chains, printed by ``scripts/chain_table.py`` from the clock
tree stage's listing (``build/flow/reports/scan_chains.txt``), which
``make check-chains`` traces from the ``scan_out`` ports on the release
netlist and finds equal:

===== ===== ===== ===================================================================== =====================================================================
Chain Clock Flops First flop (from scan_in)                                             Last flop (to scan_out)
===== ===== ===== ===================================================================== =====================================================================
0     clk   950   ``u_link.g_group[1].u_node.g_entry[1].data[32]$_DFF_P_``              ``g_bank[7].u_bank.u_tile_store.tile_address[0]$_DFF_P_``
1     clk   951   ``u_link.g_group[1].u_node.g_entry[1].data[18]$_DFF_P_``              ``u_link.g_group[0].u_node.g_entry[1].data[106]$_DFF_P_``
2     clk   951   ``u_link.g_group[0].u_node.g_entry[1].data[234]$_DFF_P_``             ``g_bank[5].u_bank.u_evict_queue.g_slot[1].stored_data[89]$_DFF_P_``
3     clk   950   ``g_bank[5].u_bank.u_evict_queue.g_slot[1].stored_data[78]$_DFF_P_``  ``g_bank[5].u_bank.u_fifo.g_slot[1].stored_data[158]$_DFF_P_``
4     clk   951   ``g_bank[5].u_bank.u_fifo.g_slot[1].stored_data[161]$_DFF_P_``        ``g_bank[1].u_bank.u_fifo.g_slot[3].stored_data[24]$_DFF_P_``
5     clk   951   ``g_bank[1].u_bank.u_fifo.g_slot[3].stored_data[23]$_DFF_P_``         ``g_bank[0].u_bank.u_evict_queue.head_data[114]$_DFF_P_``
6     clk   950   ``g_bank[4].u_bank.u_tile_store.tile_address[10]$_DFF_P_``            ``g_bank[0].u_bank.u_evict_queue.head_data[122]$_DFF_P_``
7     clk   951   ``g_bank[4].u_bank.u_tile_store.tile_address[30]$_DFF_P_``            ``g_bank[5].u_bank.u_fifo.write_slot[0]$_SDFFE_PP1P_``
8     clk   951   ``g_bank[5].u_bank.u_fifo.write_slot[3]$_SDFFE_PP0P_``                ``u_xbar.g_entry[4].target[30]$_DFF_P_``
9     clk   951   ``g_bank[4].u_bank.u_evict_queue.g_slot[0].stored_data[57]$_DFF_P_``  ``u_xbar.g_entry[4].target[74]$_DFF_P_``
10    clk   950   ``g_bank[4].u_bank.u_evict_queue.g_slot[4].stored_data[37]$_DFF_P_``  ``u_quad_in.u_skid.g_entry[1].data[42]$_DFF_P_``
11    clk   951   ``u_quad_in.u_skid.g_entry[1].data[90]$_DFF_P_``                      ``u_xbar.lane_target[46]$_DFF_P_``
12    clk   951   ``u_xbar.lane_target[2]$_DFF_P_``                                     ``g_bank[0].u_bank.u_fifo.g_slot[0].stored_data[5]$_DFF_P_``
13    clk   950   ``g_bank[0].u_bank.u_tile_store.p4_line[99]$_DFF_P_``                 ``g_bank[0].u_bank.u_fifo.g_slot[0].stored_data[8]$_DFF_P_``
14    clk   951   ``g_bank[0].u_bank.u_tile_store.p4_line[120]$_DFF_P_``                ``u_regs.g_layer[5].layer_base_q[1]$_SDFFE_PP0P_``
15    clk   951   ``g_bank[2].u_bank.u_fifo.g_slot[1].stored_data[122]$_DFF_P_``        ``u_regs.g_layer[5].layer_base_q[33]$_SDFFE_PP0P_``
16    clk   951   ``g_bank[2].u_bank.u_fifo.g_slot[1].stored_data[131]$_DFF_P_``        ``g_bank[3].u_bank.u_tile_store.beat_line1[95]$_DFF_P_``
17    clk   950   ``g_bank[3].u_bank.u_tile_store.beat_line1[64]$_DFF_P_``              ``g_bank[1].u_bank.u_evict_queue.g_slot[1].stored_data[100]$_DFF_P_``
18    clk   951   ``g_bank[1].u_bank.u_evict_queue.g_slot[1].stored_data[130]$_DFF_P_`` ``g_bank[1].u_bank.u_tile_store.p4_line[40]$_DFF_P_``
19    clk   951   ``g_bank[7].u_bank.u_tile_store.beat_line0[34]$_DFF_P_``              ``g_bank[1].u_bank.u_tile_store.p4_line[39]$_DFF_P_``
20    clk   950   ``g_bank[6].u_bank.u_tile_store.p3_stored[16]$_DFF_P_``               ``g_bank[7].u_bank.u_tile_store.beat_line0[42]$_DFF_P_``
21    clk   951   ``g_bank[7].u_bank.u_combine.g_row[0].g_pixel[1].color[24]$_DFF_P_``  ``g_bank[6].u_bank.u_tile_store.p3_stored[26]$_DFF_P_``
22    clk   951   ``g_bank[7].u_bank.u_combine.g_row[0].g_pixel[1].color[28]$_DFF_P_``  ``g_bank[6].u_bank.u_evict_queue.g_slot[3].stored_data[43]$_DFF_P_``
23    clk   951   ``g_bank[6].u_bank.u_tile_store.p4_line[53]$_DFF_P_``                 ``g_bank[6].u_bank.u_evict_queue.g_slot[3].stored_data[51]$_DFF_P_``
24    clk   950   ``g_bank[7].u_bank.u_fifo.g_slot[3].stored_data[41]$_DFF_P_``         ``g_bank[6].u_bank.u_tile_store.p4_line[40]$_DFF_P_``
25    clk   951   ``g_bank[7].u_bank.u_fifo.g_slot[3].stored_data[61]$_DFF_P_``         ``g_bank[3].u_bank.u_combine.g_row[1].g_pixel[1].color[23]$_DFF_P_``
26    clk   951   ``g_bank[3].u_bank.u_combine.g_row[1].g_pixel[1].color[3]$_DFF_P_``   ``u_xbar.g_bank[6].line[9]$_DFF_P_``
27    clk   950   ``u_xbar.g_bank[6].slot[0]$_DFF_P_``                                  ``u_xbar.g_bank[3].line[24]$_DFF_P_``
28    clk   951   ``g_bank[2].u_bank.u_tile_store.p3_stored[65]$_DFF_P_``               ``u_xbar.g_bank[3].line[25]$_DFF_P_``
29    clk   951   ``g_bank[3].u_bank.u_evict_queue.g_slot[0].stored_data[0]$_DFF_P_``   ``g_bank[2].u_bank.u_tile_store.p3_color[62]$_DFF_P_``
30    clk   951   ``g_bank[3].u_bank.u_evict_queue.g_slot[0].stored_data[159]$_DFF_P_`` ``g_bank[3].u_bank.u_tile_store.slot_valid[31]$_SDFF_PP0_``
31    pclk  87    ``u_apb.addr[2]$_DFFE_PP_``                                           ``u_apb.wdata[23]$_DFFE_PP_``
===== ===== ===== ===================================================================== =====================================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every SDFH stage shifts
through its inverting output QN, so a chain with an odd number of flops
inverts its data. The clock tree stage writes the shift order of every
chain, from ``scan_in``, to ``build/flow/reports/scan_chains.txt``. ``scan_out[i]`` is the
last flop ANDed with ``scan_en`` and buffered at the pin, so it is low while
``scan_en`` is low. No chain ends on the first stage of a synchronizer.

``scan_en`` drives the SE pin of every flop and of every clock gate through a
buffer tree of 1,024, 64, 4 and 1 buffers from the leaves (29,918 loads, by
release 1.5's placement log), so every gate is open while ``scan_en`` is
high. ``test_mode`` reaches only the bypasses of the three reset
synchronizers. Only the shift mode is constrained for test. Capture, with
``test_mode`` high and ``scan_en`` low, has no SDC of its own and has not been
timed.

============================================ ============================================= ====================================
Check                                        Result                                        Command
============================================ ============================================= ====================================
Chain structure in the routed netlist        32 chains, 29,559 flops, longest 951, PASS    ``scripts/scan_chains.py`` on
                                                                                           ``build/flow/5_final.v``
Every flop on a chain, traced from scan_out  29,559 of 29,559 flops, 87 on pclk, PASS      ``make check-chains``
Chains of the clock tree stage               29,559 of 29,559 flops, PASS                  ``make check-chains-cts``
Shift simulation of the routed netlist       32 of 32 chains flush in 1,079 shifts, PASS   ``make check-scan-shift``
============================================ ============================================= ====================================

All four checks ran in release 1.5's release candidate run.

ECO resources
-------------

The layout carries 805 spare cells for a change of function or of the ID
revision in metal alone. They were placed and fixed by the floorplan stage
before global placement, so every cell, fill, tap and decap of the design
stands around them. Every spare is named ``spare_`` and is dont_touch in
the database, and so are the islands' low tie nets, which the ECO must
clear on what it uses.

Islands
~~~~~~~

The 797 island cells stand in 45 islands of three rows each. Every island
holds two INVxp67, one each of BUFx2, NAND2xp5, NOR2xp67, AND2x2, OR2x2,
XOR2xp5, XNOR2xp5, OA22x2, AOI21xp5 and OAI21xp5 (all RVT), one AO22x1
(LVT), two SDFHx1 (RVT), one TIELOx1 and one TIEHIx1 (LVT), and the bank
and register islands one ICGx2 (LVT), the RTL's clock gate. The kit has no
multiplexer cell, so a multiplexer is an AO22 and an inverter. Every input
of an island's cells is on its low tie net (``spare_<island>_lo``), and
every output is open, the high tie's too. A spare flop's CLK, D, SI and SE
and a spare gate's CLK, ENA and SE are tied low, so neither is on the clock
tree or a scan chain.

Every design cell lies within 30 um (Manhattan, cell centre to island box)
of an island. The largest distance is 26.0 um and 99% of the cells lie
within 23.2 um (``make check-spares``, which also requires every spare
unchanged from the floorplan). The last column counts the design cells
for which the island is the nearest. The boxes are those of the islands'
cells.

====== ========= ================================ ===== ====================
Island Region    Box (um)                         Cells Nearest design cells
====== ========= ================================ ===== ====================
regs1  register  (9.7, 139.1) to (12.5, 139.9)    18    1,901
fe1    front end (9.8, 13.5) to (12.3, 14.3)      17    464
fe2    front end (9.8, 46.7) to (12.3, 47.5)      17    1,002
fe3    front end (9.8, 76.1) to (12.3, 77.0)      17    1,968
fe4    front end (9.8, 105.8) to (12.3, 106.7)    17    2,865
xbar1  crossbar  (32.8, 76.1) to (35.3, 77.0)     17    1,749
xbar2  crossbar  (58.9, 76.1) to (61.3, 77.0)     17    1,899
xbar3  crossbar  (84.8, 76.1) to (87.3, 77.0)     17    1,926
xbar4  crossbar  (110.8, 76.1) to (113.2, 77.0)   17    1,680
xbar5  crossbar  (136.7, 76.1) to (139.2, 77.0)   17    2,198
xbar6  crossbar  (162.6, 76.1) to (165.1, 77.0)   17    2,174
xbar7  crossbar  (188.6, 76.1) to (191.1, 77.0)   17    1,898
xbar8  crossbar  (214.6, 76.1) to (217.1, 77.0)   17    1,293
link1  link      (136.7, 13.5) to (139.2, 14.3)   17    1,926
b0a    bank 0    (32.7, 105.8) to (35.5, 106.7)   18    1,876
b0b    bank 0    (32.7, 139.1) to (35.5, 139.9)   18    1,765
b0c    bank 0    (46.9, 123.7) to (49.7, 124.5)   18    960
b0d    bank 0    (58.7, 105.8) to (61.5, 106.7)   18    1,115
b1a    bank 1    (84.6, 105.8) to (87.4, 106.7)   18    1,975
b1b    bank 1    (84.6, 139.1) to (87.4, 139.9)   18    1,581
b1c    bank 1    (96.3, 123.7) to (101.7, 124.5)  18    1,005
b1d    bank 1    (110.6, 105.8) to (113.4, 106.7) 18    1,160
b2a    bank 2    (136.5, 105.8) to (139.3, 106.7) 18    1,949
b2b    bank 2    (136.5, 139.1) to (139.3, 139.9) 18    1,725
b2c    bank 2    (148.2, 123.7) to (153.6, 124.5) 18    1,076
b2d    bank 2    (162.5, 105.8) to (165.3, 106.7) 18    1,176
b3a    bank 3    (188.4, 105.8) to (191.2, 106.7) 18    1,905
b3b    bank 3    (188.4, 139.1) to (191.2, 139.9) 18    1,583
b3c    bank 3    (200.1, 123.7) to (205.5, 124.5) 18    1,022
b3d    bank 3    (214.4, 105.8) to (217.2, 106.7) 18    855
b4a    bank 4    (32.7, 13.5) to (35.5, 14.3)     18    1,749
b4b    bank 4    (32.7, 46.7) to (35.5, 47.5)     18    1,894
b4c    bank 4    (46.9, 28.9) to (49.7, 29.7)     18    855
b4d    bank 4    (58.7, 46.7) to (61.5, 47.5)     18    1,298
b5a    bank 5    (84.6, 13.5) to (87.4, 14.3)     18    1,863
b5b    bank 5    (84.6, 46.7) to (87.4, 47.5)     18    1,613
b5c    bank 5    (96.2, 28.9) to (101.7, 29.7)    18    1,112
b5d    bank 5    (110.6, 46.7) to (113.4, 47.5)   18    1,222
b6a    bank 6    (136.5, 46.7) to (139.3, 47.5)   18    2,161
b6b    bank 6    (148.2, 28.9) to (153.6, 29.7)   18    1,122
b6c    bank 6    (162.5, 46.7) to (165.3, 47.5)   18    1,501
b7a    bank 7    (188.4, 13.5) to (191.2, 14.3)   18    1,293
b7b    bank 7    (188.4, 46.7) to (191.2, 47.5)   18    1,728
b7c    bank 7    (200.1, 28.9) to (205.5, 29.7)   18    1,050
b7d    bank 7    (214.4, 46.7) to (217.2, 47.5)   18    727
====== ========= ================================ ===== ====================

Revision
~~~~~~~~

ID[7:0] is driven by eight tie cells behind ``rop_revision``, each on its
own net into the read data of the ID register, and the other 24 bits are
constant. Beside each tie, abutted in the same row and 0.162 um from it
centre to centre, stands a spare tie of the opposite value with its output
open. The pairs stand in two rows 3 um south of the register island.

=== ============================================ ========== ============== ===================
Bit Revision tie cell                            Value      Spare tie      Row (y, um)
=== ============================================ ========== ============== ===================
0   ``u_regs.u_revision.g_bit[0].g_value.u_tie``  1 (TIEHI) ``spare_rev0``  136.08 (x 8.694)
1   ``u_regs.u_revision.g_bit[1].g_value.u_tie``  0 (TIELO) ``spare_rev1``  136.08 (x 10.152)
2   ``u_regs.u_revision.g_bit[2].g_value.u_tie``  0 (TIELO) ``spare_rev2``  136.08 (x 11.664)
3   ``u_regs.u_revision.g_bit[3].g_value.u_tie``  0 (TIELO) ``spare_rev3``  136.08 (x 13.176)
4   ``u_regs.u_revision.g_bit[4].g_value.u_tie``  0 (TIELO) ``spare_rev4``  135.54 (x 8.694)
5   ``u_regs.u_revision.g_bit[5].g_value.u_tie``  0 (TIELO) ``spare_rev5``  135.54 (x 10.152)
6   ``u_regs.u_revision.g_bit[6].g_value.u_tie``  0 (TIELO) ``spare_rev6``  135.54 (x 11.664)
7   ``u_regs.u_revision.g_bit[7].g_value.u_tie``  0 (TIELO) ``spare_rev7``  135.54 (x 13.176)
=== ============================================ ========== ============== ===================

The x figure is the revision tie's origin, and the spare stands east of
it. Signal routing starts at M2 and the tie outputs are M1 pins, so a bit
is recoded by taking its net off the revision tie's pin and onto the spare
tie's pin beside it: only V1, M2, V2 and M3 change, within about a micron
of the pair. The ID then reads the new revision, and the revision tie
becomes the open spare.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell, fill, tap and decap, the pins and
the outline, and changes wires and vias of the signal layers (V1 to V6 and
M2 to M7) alone. M1 belongs to the cells and the rails, and the M5 to M9
supply straps and their vias stay as they are. It is made by a scripted ECO
on release 1.5's routed database, and sign-off compares the changed layout
with release 1.5's final database in its frozen check, with
``keep = ["base_layers", "pins", "outline"]``.

A spare gate is taken off its island's low tie net and joined to the nets
of the change. A used spare flop has its clock pin tied to the nearest leaf
net of the clock tree that clocks the registers it serves, its SE pin to
the nearest leaf of the ``scan_en`` buffer tree, and it joins a chain of
950 flops beside that logic, so that the chains stay balanced within one
flop. In release 1.5's chain order, the 950-flop chain nearest the register
block is chain 13, whose flops come within 1.1 um of the register block's
flops; chains 14 and 15, which hold the register block's 741 flops, have
951 already (``scripts/chain_near.py`` on the chain listing and the final
DEF, origin to origin). The change then updates the chain listing, the flop count of
the chain check (29,559 design flops and the spares that it used) and the
chain's polarity at ``scan_out``, which flips with every added flop because
SDFH shifts through QN.

Views
-----

``make handoff`` writes the views from the final database into
``build/views``. The views described here were written from the closure
run's database with make told not to remake the final stage
(``-o build/flow/5_final.odb``), so no earlier stage ran.

The same layout is signed off at two speed grades, 1.06 GHz (``clk`` at
943 ps) and 1.2 GHz (833 ps). Each grade is named by its sign-off
configuration, which also sets its core period, and only the constraints
differ between them. The 1.06 GHz files keep the names of release 1.1, and
the 1.2 GHz files carry ``_1200`` after the block name. Every session that
reads ``constraints/func.sdc`` is given the grade's period in
``CORE_PERIOD_PS``, so the views never take the period that the build
implements.

=============================== ============================================================= ============================================
View                            Content                                                       Built by
=============================== ============================================================= ============================================
``mangabey_rop.gds``            the layout merged with the cells' own, the 24 macros as       the final stage (``flow/gds.py``)
                                empty cells, since the kit ships no layout of its SRAMs
``mangabey_rop.lef``            abstract with the signal pins, VDD and VSS on the M9 straps,  ``write_abstract_lef`` with every occupied
                                and M1 to M9 obstructed over the outline                      layer covered
``mangabey_rop_*.lib``          timing model per corner, SS, TT and FF, for both grades       ``write_timing_model``, one corner a session
``mangabey_rop.v``              routed netlist without fill cells                             ``write_verilog``
``mangabey_rop_*.spef``         parasitics per corner, from one extraction                    ``extract_parasitics`` with one rule file
``mangabey_rop_func.sdc``       plain SDC of the functional mode at 1.06 GHz, with every      ``write_sdc`` on the committed SDC,
                                port delay against the ideal clock edge                       reference pins resolved (``flow/view_sdc.tcl``)
``mangabey_rop_shift.sdc``      plain SDC of the shift mode at 1.06 GHz, in the same form     as above
``mangabey_rop_1200_func.sdc``  plain SDC of the functional mode at 1.2 GHz                   as above, at 833 ps
``mangabey_rop_1200_shift.sdc`` plain SDC of the shift mode at 1.2 GHz                        as above
``mangabey_rop_pins.txt``       pin list of the abstract                                      ``scripts/read_abstract.tcl``
``checksums.txt``               size and SHA-256 of the 14 files above                        written last
=============================== ============================================================= ============================================

====== ====================== =====================================
Corner Voltage, temperature   Libraries
====== ====================== =====================================
SS     0.63 V, 100 C          kit's SS cells, typical SRAM views
TT     0.70 V, 25 C           kit's TT cells, typical SRAM views
FF     0.77 V, 0 C            kit's FF cells, typical SRAM views
====== ====================== =====================================

One set of timing models serves both grades. It is written at the 1.06 GHz
period, and the core period reaches only the minimum period of ``clk``,
which changed by 0.12 fs when the SS model of release 1.1's database was
written at 833 instead of 943 ps. The model was otherwise the same byte for
byte (run record Hand-off views of both speed grades). In release 1.2's SS
model the minimum period of ``clk`` is 792.5 ps, under both grades' periods,
where release 1.1's was 870.1 ps.

Each corner's timing model is written in a session of its own, with only that
corner's libraries loaded. With several corners loaded the fast view would
take the slow corner's clock-to-output and hide hold misses at the next
level. The model is timed from a copy of ``constraints/func.sdc`` without the
ports' driving cells, so that no driver is counted into an arc.

The model holds setup and hold arcs at every input against its clock,
clock-to-output arcs at every output, the insertion delay of ``clk`` and
``pclk`` as clock tree paths with their minimum period and pulse width, and
each pin's capacitance and maximum transition. It leaves out power, the shift
mode, and with it every arc at ``scan_en``, ``test_mode`` and ``scan_out``,
which the functional mode holds constant, and the hold side of ``rst_n`` and
``presetn``, which is a false path there. One extraction with one rule file
serves all three corners, so the three SPEF files are identical and the
corners differ in their cells only. This content was read from the views of
the closure run's database.

The abstract holds ``VDD`` as ``USE POWER`` and ``VSS`` as ``USE GROUND``,
each with one port shape on every one of its 21 M9 straps. It obstructs M1 to
M9 and the six threshold-voltage implant layers with one rectangle over the
whole die, so every signal pin lies inside the obstruction of its own layer.
``scripts/read_abstract.tcl`` reads the technology LEF and the abstract alone
and writes the pin list, which gives the signal pins by layer and edge, each
supply pin's layer, shape count, direction, width, pitch and first strap
edge, and the obstructions. The rule fails if a supply pin is missing, has
the wrong use or has no shape, if a signal pin has no shape or lies away from
the boundary, or if the signal pins and the ports of the delivered netlist
differ. On the closure run's database every one of the 645 ports has a pin.
The strap positions are given under Power.

``checksums.txt`` lists each view with its size in bytes and its SHA-256. It
is written last, so a folder without it is incomplete. The three SPEF files
share one checksum, and so do the shift SDC files of the two grades, since
shift mode runs both clocks at 10 ns whatever the grade.

Constraints for each mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Both committed SDC files set every port delay against the mean clock arrival,
through a procedure of the sign-off command that names a register near the
mean as the reference pin. A parent has neither the procedure nor that
register, so ``make handoff`` reads each committed SDC on the final database
with one corner's SPEF, writes it out with ``write_sdc`` and replaces every
reference pin by that register's clock arrival.

==================== ======================== ==========================
Port delay           Hand-off delay           Arrival of the reference
==================== ======================== ==========================
input ``-max``       budget + arrival         late, SS
input ``-min``       budget + arrival         early, FF
output ``-max``      budget - arrival         early, SS
output ``-min``      budget - arrival         late, FF
==================== ======================== ==========================

Setup binds at SS and hold at FF, so each side of a port delay is taken from
that corner. In the functional mode of release 1.5's views, for example,
the 380 ps input budget of ``quad_valid`` becomes 684.692 ps (``-max``) and
174.668 ps (``-min``), and the 380 ps output budget of ``quad_ready``
becomes 118.722 ps (``-max``), at both grades.

The functional SDC files of the two grades differ in the ``clk`` period, in
the half-period budgets of the 31 ``clk`` scan inputs and outputs, and in the
one-period maximum delays of the APB crossing and the resets. The rest of
each file is the same.

``make handoff-check`` reads each hand-off SDC of each grade alone, with
nothing sourced and no ``CORE_PERIOD_PS`` set, in a fresh session of the
flow's timer on the final database with the flow's SPEF of the corner. The
committed SDC is read in a session of its own at that grade's period. The
check fails if a gated figure, the ``clk`` period among them, differs by more
than 1 ps, if any grade's file is missing or if the timer warns while reading
a hand-off SDC. ``make handoff-check-fault`` gives it a 1.06 GHz functional
SDC whose ``clk`` period is edited to 833 ps and must see it fail on setup at
SS. On release 1.5's database (the release candidate run's) the check
passed for both grades and for the pins::

  mangabey_rop (clk 943.000 ps): PASS
  mangabey_rop_1200 (clk 833.000 ps): PASS
  compare_slack: PASS (tolerance 1 ps)
  PASS pins: 645 signal pins in build/views/mangabey_rop_pins.txt, 645 in flow/pins_1_0.csv, 0 differ

The shift rows are the same at both grades.

====== ======== ===================== ====== ========== ========= ========== =====
Mode   Grade    Worst slack           Corner Committed  Hand-off  Difference Gated
                                             (ps)       (ps)      (ps)
====== ======== ===================== ====== ========== ========= ========== =====
func   1.06 GHz setup                 SS     +127.070   +127.070  0.000      yes
func   1.06 GHz hold                  FF     +11.543    +11.543   0.000      yes
func   1.06 GHz setup from inputs     SS     +127.070   +127.070  0.000      yes
func   1.06 GHz hold from inputs      FF     +13.181    +13.180   -0.001     yes
func   1.06 GHz setup to outputs      SS     +189.801   +176.963  -12.838    no
func   1.06 GHz hold to outputs       FF     +44.425    +35.720   -8.705     no
func   1.2 GHz  setup                 SS     +22.379    +22.379   0.000      yes
func   1.2 GHz  hold                  FF     +11.543    +11.543   0.000      yes
func   1.2 GHz  setup from inputs     SS     +55.568    +55.568   0.000      yes
func   1.2 GHz  hold from inputs      FF     +13.181    +13.180   -0.001     yes
func   1.2 GHz  setup to outputs      SS     +79.801    +66.963   -12.838    no
func   1.2 GHz  hold to outputs       FF     +44.425    +35.720   -8.705     no
shift  both     setup                 SS     +5124.675  +5124.675 0.000      yes
shift  both     hold                  FF     +11.543    +11.543   0.000      yes
shift  both     setup from inputs     SS     +5124.675  +5124.675 0.000      yes
shift  both     hold from inputs      FF     +13.181    +13.180   -0.001     yes
shift  both     setup to outputs      SS     +5506.770  +5493.933 -12.837    no
shift  both     hold to outputs       FF     +44.425    +35.720   -8.705     no
====== ======== ===================== ====== ========== ========= ========== =====

Paths to outputs cannot agree. Against a reference pin the timer credits the clock
path that the launching register shares with the reference register, and a
delay against the ideal clock edge carries no such credit. The hand-off SDC
is therefore 8.7 to 12.8 ps tighter than the committed constraints on
output paths. It was compared for setup at SS and hold at FF only. A hold run
at SS or TT with it uses the FF arrivals, and a setup run at TT or FF the SS
arrivals. The written SDC carries none of the committed comments, so the
reasons for the case analysis, the derates and the exceptions stand only in
the committed constraints.

With its own SPEF the flow's timer reads setup 8.9 ps under sign-off at
1.2 GHz (+22.4 against +31.3 ps) and hold at FF 1.2 ps over sign-off
(+11.5 against +10.3 ps).

Estimates
~~~~~~~~~

The following figures are estimates.

================================================== ===================================================
Figure                                             Rests on
================================================== ===================================================
Timing of every path through the macros, in the    typical-only SRAM Liberty views with a 10% derate
views and in sign-off
IR drop and the parent's share                     estimated bump map
Power                                              macro power from the Liberty views and the limits,
                                                   scaled with the clock rate at 1.2 GHz
Wire delay at SS and FF                            one RC extraction for every corner
================================================== ===================================================

Cell list
---------

An integrator can check a netlist against the approved cell list with
``make check-cells``. By default it checks the delivered netlist,
``build/views/mangabey_rop.v``, which it brings up to date first.
``CELLS_NETLIST`` points the check at any other netlist, which is then checked
as it stands (``make check-cells CELLS_NETLIST=build/flow/5_final.v``, for
example), and a missing file fails the check. The check needs
``build/lib/approved_cells.txt``, which ``make libs`` derives from the
installed kit. It fails on any cell off the list and on an SLVT share above
35%, counted without fill, tap and end cells.

============================== ======= ====== ====== ====== ======== ======== =========== ======
Netlist                        R       L      SL     Macros Tap, end Off list SLVT share  Result
============================== ======= ====== ====== ====== ======== ======== =========== ======
``build/views/mangabey_rop.v`` 62,580  5,189  1,895  24     4,804    0        2.72%       PASS
``build/flow/5_final.v``       62,580  5,189  1,895  24     4,804    0        2.72%       PASS
============================== ======= ====== ====== ====== ======== ======== =========== ======

Both rows are from release 1.5's database, in which the two netlists are
the same byte for byte. The counts include the 805 spares.

Open items
----------

- Release 1.5 is not signed off. On the stereo workload of triangles off
  the tile grid the block sustains 826 quads per 1,000 cycles against the
  goal of 900, and draws 80.2 mW at 1.06 GHz against the goal of 78.1 mW
  (run record Stereo workload off the tile grid).
- Release 1.5's netlist holds 61,715 standard cells and 24 macros, against
  the first estimate of about 50,000 instances. Mangabey-ROP plan, section
  Cell count, gives the count by unit.
- Hold buffers and setup move with placement. Release 1.5 has 1,386 hold
  buffers and +31.3 ps of setup at 1.2 GHz, where release 1.4 had 2,762
  and +40.3 ps.
- The 950-flop chain nearest the register block is chain 13 in release
  1.5's order (section ECO resources). It moves with every new placement.
- A bank takes one merged eviction every two cycles, but only 345 full-line
  evictions per 1,000 cycles while its tiles drain (bench run test=merge).
  Mangabey-ROP plan, section Tile store, gives this cadence and its cause.
- Timing and power through the SRAM macros rest on typical-only views. The IR
  drop rests on an estimated bump map and leaves the parent 1.28% on VDD and
  1.22% on VSS at 1.2 GHz.
- Capture (``test_mode`` high, ``scan_en`` low) is not a specified mode. It
  has no constraints and has not been timed.
- The abstract obstructs M1 to M9 over the whole outline, so the parent
  routes no signal across the block.
- The hand-off SDC is 8.8 to 13.1 ps tighter than the committed constraints
  on output paths, because a delay against the ideal clock edge gets no
  reconvergence credit against a reference register.
- The Liberty views hold no power and no shift-mode arcs, and the three SPEF
  files come from one extraction.
- The SRAM macros are empty cells in the GDS, because the kit ships no layout
  for them.
- The RTL check proves all but 36 of 90,670 compare points, and those rest on
  random cycles (1.06 GHz sign-off report of the closure run).
