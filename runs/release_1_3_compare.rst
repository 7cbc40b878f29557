Release 1.2 and release 1.3 compared
====================================

Release 1.2's figures come from its release run (commit f09b79b,
``runs/release_1_2.rst``) and release 1.3's from its release run (commit
c4dc8f6, ``runs/release_1_3.rst``), each a whole sign-off under both
grades' configurations on one database. Hold buffers come from
``make hold-buffers`` (the extended count) on each run's stage databases,
clock arrivals from ``make clock-report``, the SLVT share from
``make check-cells`` and the drop per rail from ``make ir-share`` and the
1.06 GHz report.

Hold buffers
------------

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

Release 1.2's ECO put its 108 buffers in by hand in shift mode. Release
1.3's put 10 in by hand in the functional mode and 29 and 4 in two shift
rounds.

The placement rows are port and design rule buffers that are HB cells,
counted by the extended rule. Release 1.3's 1,577 buffers are 908 named
hold buffers, 636 HB cells of the placement's buffers and 33 buffers added
after placement that feed only scan, macro or crossing endpoints. Most of
the 1,347 in the other class sit on the quad inputs' skid entries, whose
hold against the port's budget needs about 25 ps at FF, and on register
data between gated branches of the tree.

Timing
------

======================== ============== ============== ============== ==============
Slack (ps)               1.2, 1.06 GHz  1.3, 1.06 GHz  1.2, 1.2 GHz   1.3, 1.2 GHz
======================== ============== ============== ============== ==============
Setup, func, SS          +132.8         +111.2         +49.3          +47.4
Setup, func, TT          +224.3         +210.3         +130.1         +133.2
Setup, func, FF          +275.3         +265.5         +171.4         +170.0
Setup, shift, SS         +5,298.6       +5,180.8       same           same
Setup, shift, FF         +5,622.8       +5,578.0       same           same
Hold, func, SS           +24.2          +33.8          same           same
Hold, func, TT           +14.2          +20.1          same           same
Hold, func, FF           +3.8           +10.8          same           same
Hold, shift, SS          +24.2          +33.8          same           same
Hold, shift, FF          +3.8           +10.8          same           same
======================== ============== ============== ============== ==============

Hold is the same in both configurations, since only the core period
differs. Hold at FF rose by 7.0 ps, over release 1.1's +6.3 ps, to which
the parent balanced.

Cells, area and wire
--------------------

=================================== ============== ==============
Figure                              Release 1.2    Release 1.3
=================================== ============== ==============
Synthesized cells                   61,837         61,837
Placed cells (no fill or tap)       79,439         68,187
Cell area                           14,980.5 um2   14,281.0 um2
Utilization after routing           62.1%          60.0%
SLVT share, delivered netlist       4.34%          2.98%
Wire length                         584.3 mm       593.3 mm
Scan link wire (consecutive flops)  42.6 mm        60.6 mm
=================================== ============== ==============

Placed cells fell by 11,252 and the cell area by 699.5 um2, more than the
11,005 hold buffers removed. The scan link wire is the sum of the Manhattan
distances between consecutive flops of each chain.

Power and drop
--------------

=============================== ============== ============== ============== ==============
Figure                          1.2, 1.06 GHz  1.3, 1.06 GHz  1.2, 1.2 GHz   1.3, 1.2 GHz
=============================== ============== ============== ============== ==============
Power, workload at TT           78.07 mW       77.89 mW       87.29 mW       87.09 mW
Macros                          58.94 mW       58.94 mW       65.90 mW       65.90 mW
Logic                           19.13 mW       18.95 mW       21.39 mW       21.19 mW
Clock network                   5.73 mW        5.76 mW        6.43 mW        6.47 mW
Static drop, VDD                1.54%          1.54%          1.72%          1.72%
Static drop, VSS                1.59%          1.59%          1.78%          1.78%
=============================== ============== ============== ============== ==============

Clocks
------

================================== ==================== ====================
Figure                             Release 1.2          Release 1.3
================================== ==================== ====================
Mean clk arrival, SS (sign-off)    274.2 ps             278.8 ps
Skew (sign-off)                    23.2 ps              28.2 ps
Port registers from the mean       13.3 ps              11.4 ps
clk mean, SS / TT / FF (report)    293.0 / 230.3 /      298.7 / 234.8 /
                                   197.5 ps             201.4 ps
clk skew, SS / TT / FF (report)    31.4 / 22.7 /        67.5 / 52.2 /
                                   19.6 ps              45.7 ps
Macro clock pins ahead of the      about 0 (padded to   43.6 / 34.1 /
register mean, SS / TT / FF        the mean)            29.2 ps
================================== ==================== ====================

The clock report's skew includes the macro clock pins, which now lead the
registers by design. The chains keep release 1.2's lengths: 950 flops in
chains 0, 3, 6, 10, 13, 17, 20, 24 and 27, 951 in the other clk chains,
and 87 in chain 31 on pclk.
