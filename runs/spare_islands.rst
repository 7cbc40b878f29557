Spare cell islands (release 1.4)
================================

Release 1.4 adds 805 spare cells, so that a later change of function or of
the ID revision needs new metal only. They stand in 45 islands and in eight
revision pairs, all placed and fixed by the floorplan stage
(``flow/spare_islands.tcl``) before global placement, so that the placer
works around them and every rebuild has them at the same sites.

Sites
-----

The sites come from the floorplan's own geometry, read in the floorplan
stage after the macros and pins are placed. Each bank column has two
columns of sites, 13 and 39 um east of its west side, at five levels: 13.2
and 46.2 um from the core's south and north edges, and the middle channel.
One more site stands in the slot under each tag macro, 30 um east of the
column's west side and 28.4 um from the die edge, where the tile store's
control meets the line macros' pins. The front end strip has a column of its
own at the same five levels. A site that falls on a macro or its halo is
dropped, which takes the 39 um column's edge sites beside the line macros.
That leaves 45 sites.

A site in the middle channel is a crossbar island, a bank site a bank
island. Two sites are named by the pins they serve: the bank site nearest
the L2 pins' centre is the link island, and the front end site nearest the
APB pins' centre is the register island.

======== ======= ===========================================================
Region   Islands Names
======== ======= ===========================================================
Banks    31      b0a to b7d, four a bank, three for bank 6
Crossbar 8       xbar1 to xbar8, in the middle channel
Front    4       fe1 to fe4
Link     1       link1, beside the L2 pins
Register 1       regs1, beside the APB pins
======== ======= ===========================================================

Before the stage was written, the lattice was evaluated on a 1 um grid of
the free core (the core less the macros and their halos), with each island
taken as a 2.0 x 0.8 um box: no point lay more than 26.6 um (Manhattan) from
an island. Sparser lattices of 28 to 37 islands left points 29.1 to 32.8
um away, too close to the 30 um target for cells that stand at the edges of
the free area.

Contents
--------

Each island holds the commonest type of each function in release 1.3's
final netlist, a low tie cell whose net ties every input of the island, and
a high tie cell with its output open for a later change. Bank and register
islands add the RTL's clock gate type. The AO22 and OA22 types were tied in
that netlist (three AO22x1 each of LVT and SLVT, four OA22x2 each of RVT
and LVT), and the lower leakage type was taken.

===================== ============= ======================================
Function              Cells each    Type
===================== ============= ======================================
Inverter              2             INVxp67_ASAP7_75t_R
Buffer                1             BUFx2_ASAP7_75t_R
NAND2, NOR2           1 each        NAND2xp5_ASAP7_75t_R, NOR2xp67_ASAP7_75t_R
AND2, OR2             1 each        AND2x2_ASAP7_75t_R, OR2x2_ASAP7_75t_R
XOR2, XNOR2           1 each        XOR2xp5_ASAP7_75t_R, XNOR2xp5_ASAP7_75t_R
AO22, OA22            1 each        AO22x1_ASAP7_75t_L, OA22x2_ASAP7_75t_R
AOI21, OAI21          1 each        AOI21xp5_ASAP7_75t_R, OAI21xp5_ASAP7_75t_R
Scan flop             2             SDFHx1_ASAP7_75t_R
Clock gate            1, bank and   ICGx2_ASAP7_75t_L
                      register
Tie cells             1 low, 1 high TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
===================== ============= ======================================

The kit has no multiplexer cell, so a multiplexer is built from an AO22 and
an inverter. An island's cells stand in three adjacent rows, each row one
abutted run, in about 3 um of width. Every spare is named ``spare_``, and
every spare but the tie cells' is dont_touch, as are the low tie nets. A
spare flop's clock pin is on the low tie net, so it is off the clock tree
and on no scan chain.

The eight revision tie cells of ``rop_revision`` are fixed in two rows of
four, 3 um south of the register island, each abutted to a spare tie of the
opposite value (``spare_rev0`` to ``spare_rev7``), 0.162 um apart centre to
centre.

============================ ====== ============ ==========
Master                       Cells  Leakage, TT  Area
============================ ====== ============ ==========
SDFHx1_ASAP7_75t_R           90     26.10 nW     32.805 um2
ICGx2_ASAP7_75t_L            32     78.08 nW     8.865 um2
AO22x1_ASAP7_75t_L           45     33.21 nW     5.905 um2
Other combinational          540    49.68 nW     46.583 um2
Tie cells                    98     0.16 nW      4.286 um2
Total                        805    187.25 nW    98.444 um2
============================ ====== ============ ==========

Leakage and area are those of ``scripts/spare_power.tcl`` at TT on trial
A's final database (run record Release 1.4 trials); they depend on the
cells alone. The spares' leakage is 0.0002 mW of the power figure. Their
share of it on the workload is only that leakage, since no spare switches;
what the islands cost in power comes from the placement that they displace,
which the trials measure.

Checks
------

``make check-spares`` reads the floorplan's DEF as the reference and the
final DEF, and fails on a spare moved, resized, removed, added or connected
to anything but its island's low tie, on a revision pair more than 2 um
apart, on an island without one of its functions, and on any design cell
more than 30 um from an island. On the four trials' final databases it
passed with the largest distance between 25.87 and 25.97 um (p99 23.2 to
23.4 um). ``make check-spares-fault`` breaks copies of the final DEF in
each of those ways and requires the check to fail on each.

The scan stitch and restitch, the placement stage's constraint check, the
floorplan check and the chain check skip the spares by their prefix and
count them. Each still fails on any other unstitched or unclocked flop:
``make check-unclocked-fault`` moves a design flop's clock pin onto a spare
tie net and requires the placement check to fail on that pin alone, and
``make check-floorplan-fault`` and ``make check-chains-cases`` show the
same for the floorplan and chain checks.
