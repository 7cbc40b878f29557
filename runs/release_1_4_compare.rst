Release 1.3 and release 1.4 compared
====================================

Release 1.3's figures come from its release run (commit c4dc8f6,
``runs/release_1_3.rst``) and release 1.4's from its release run (commit
0b3c57d, ``runs/release_1_4.rst``), each a whole sign-off under both
grades' configurations on one database. Hold buffers come from
``make hold-buffers`` on each run's stage databases, clock arrivals from
``make clock-report``, the SLVT share and placed cells from
``make check-cells``, the spares from ``make check-spares`` and
``make spare-power``, and the drop per rail from ``make ir-share`` and the
1.06 GHz report.

Spares
------

Release 1.3 has no spare cells.

==================== ===== ========================= ============ ==========
Function             Cells Master                    Leakage, TT  Area
==================== ===== ========================= ============ ==========
Inverter             90    INVxp67_ASAP7_75t_R       3.20 nW      3.937 um2
Buffer               45    BUFx2_ASAP7_75t_R         6.03 nW      3.281 um2
NAND2                45    NAND2xp5_ASAP7_75t_R      1.22 nW      2.624 um2
NOR2                 45    NOR2xp67_ASAP7_75t_R      3.22 nW      3.937 um2
AND2                 45    AND2x2_ASAP7_75t_R        5.63 nW      3.937 um2
OR2                  45    OR2x2_ASAP7_75t_R         7.60 nW      3.937 um2
XOR2                 45    XOR2xp5_ASAP7_75t_R       5.44 nW      5.905 um2
XNOR2                45    XNOR2xp5_ASAP7_75t_R      5.67 nW      5.905 um2
AO22                 45    AO22x1_ASAP7_75t_L        33.21 nW     5.905 um2
OA22                 45    OA22x2_ASAP7_75t_R        6.88 nW      6.561 um2
AOI21                45    AOI21xp5_ASAP7_75t_R      2.83 nW      3.281 um2
OAI21                45    OAI21xp5_ASAP7_75t_R      1.96 nW      3.281 um2
Scan flop            90    SDFHx1_ASAP7_75t_R        26.10 nW     32.805 um2
Clock gate           32    ICGx2_ASAP7_75t_L         78.08 nW     8.865 um2
Tie low              46    TIELOx1_ASAP7_75t_L       0.10 nW      2.012 um2
Tie high             52    TIEHIx1_ASAP7_75t_L       0.06 nW      2.274 um2
Total                805                             187.25 nW    98.444 um2
==================== ===== ========================= ============ ==========

The 805 are 797 island cells in 45 islands and 8 revision spares (one
TIELO and seven TIEHI). They are 1.13% of the 71,133 placed standard cells.
Every design cell lies within 25.9 um of an island, and every revision
pair is 0.162 um apart.

Cells, area and wire
--------------------

=================================== ============== ==============
Figure                              Release 1.3    Release 1.4
=================================== ============== ==============
Synthesized cells                   61,837         61,703
Placed cells (no fill or tap)       68,187         71,133
Spare cells among them              0              805
Cell area                           14,281.0 um2   14,544.1 um2
Spare cell area                     0              98.4 um2
Utilization after routing           60.0%          60.8%
SLVT share, delivered netlist       2.98%          2.88%
Wire length                         593.3 mm       612.7 mm
=================================== ============== ==============

The eight held revision ties change synthesis across the block: 134 fewer
cells and 15.7 um2 less area. Placed cells rose by 2,946, of which 805 are
spares and 1,185 hold buffers.

Power
-----

========================= ============ ============ ============ ============
Power, workload at TT     1.3, 1.06    1.4, 1.06    1.3, 1.2     1.4, 1.2
                          GHz          GHz          GHz          GHz
========================= ============ ============ ============ ============
Total                     77.894 mW    77.790 mW    87.1 mW      86.970 mW
Macros                    58.94 mW     58.95 mW     65.9 mW      65.90 mW
Logic                     18.95 mW     18.84 mW     21.2 mW      21.07 mW
Clock                     5.76 mW      5.48 mW      \-           6.15 mW
Spares' leakage           \-           0.0002 mW    \-           0.0002 mW
========================= ============ ============ ============ ============

The spares' own share is their leakage; none switches. What the islands
cost comes from the placement around them, which the trials judged (run
record Release 1.4 trials): 0.10 mW less than release 1.3 on seed 1, with
HB cells barred at placement, whose clock power fell by 0.28 mW.

Timing
------

======================== ============== ============== ============== ==============
Slack (ps)               1.3, 1.06 GHz  1.4, 1.06 GHz  1.3, 1.2 GHz   1.4, 1.2 GHz
======================== ============== ============== ============== ==============
Setup, func, SS          +111.2         +101.5         +47.4          +40.3
Setup, func, TT          +210.3         +199.8         +133.2         +125.8
Setup, func, FF          +265.5         +258.9         +170.0         +167.4
Setup, shift, SS         +5,180.8       +5,064.8       same           same
Setup, shift, FF         +5,578.0       +5,558.1       same           same
Hold, func, SS           +33.8          +32.9          same           same
Hold, func, TT           +20.1          +20.6          same           same
Hold, func, FF           +10.8          +10.7          same           same
Hold, shift, SS          +33.8          +32.9          same           same
Hold, shift, FF          +10.8          +10.7          same           same
======================== ============== ============== ============== ==============

Hold is the same in both configurations, since only the core period
differs.

Hold buffers
------------

================== ========== ======= ======= ======== ======= ========= =======
Added at           Release    Macro   Scan    Crossing Other   Placement Total
================== ========== ======= ======= ======== ======= ========= =======
Placement          1.3        39      0       1        596     (636)     636
Placement          1.4        1       1       1        6       0         9
Clock tree         1.3        5       99      3        725               832
Clock tree         1.4        427     135     2        1,588             2,152
Global routing     1.3        0       17      26       23                66
Global routing     1.4        21      14      30       533               598
ECO                1.3        0       7       33       3                 43
ECO                1.4        0       3       0        0                 3
Final database     1.3        44      123     63       1,347   (636)     1,577
Final database     1.4        449     153     33       2,127   0         2,762
================== ========== ======= ======= ======== ======= ========= =======

Release 1.3's placement row counted the HB cells that placement used as
port and design rule buffers (636, in brackets, within the classes).
Release 1.4 bars HB cells at placement, so that class is empty, and its
placement row counts 9 placement buffers that hold repair later resized
to HB cells. Release 1.4's count is within the 4,000 bound, but 1,185
over release 1.3's: the clock tree stage's hold repair added 2,152
buffers, most on tile store and skid buffer registers and on the line
macros' write data, where its own estimate placed the macro clocks 23.9
ps ahead of the register mean against the 35 ps designed. Seed 2 of the
trials took 1,230 in all. The run record Release 1.4 trials gives the
change that was tried on the macro gates and dropped.

Clocks
------

=================================== ================= =================
Clock report, ``clk``               Release 1.3       Release 1.4
=================================== ================= =================
Mean arrival, SS / TT / FF          298.7 / 234.8 /   283.3 / 222.7 /
                                    201.4 ps          191.4 ps
Skew, macros included, SS / TT / FF 67.5 / 52.2 /     76.3 / 59.0 /
                                    45.7 ps           52.5 ps
Macros ahead of the mean, SS / FF   43.6 / 29.2 ps    39.3 / 23.5 ps
Sign-off mean arrival, SS           279 ps            263 ps
Sign-off skew / port / slew         28.2 / 11.4 /     35.9 / 17.2 /
                                    30.8 ps           31.6 ps
=================================== ================= =================

IR drop
-------

================== ============= ============= ============= =============
Static drop        1.3, 1.06 GHz 1.4, 1.06 GHz 1.3, 1.2 GHz  1.4, 1.2 GHz
================== ============= ============= ============= =============
VDD                1.54%         1.54%         1.72%         1.72%
VSS                1.59%         1.59%         1.78%         1.78%
================== ============= ============= ============= =============

The 1.2 GHz grade's share of the supply is 2.67% on VDD and 1.99% on VSS.
