Release 1.1 and release 1.2 compared
====================================

Release 1.1's figures come from its release run (commit 5e48217,
``runs/release_1_1.rst``) at 1.06 GHz. Its figures at 833 ps come from two
later runs on the same database: the grade timing of the start table
(``runs/speed_grade_start.rst``) and the power and IR checks under the
1.2 GHz configuration (``runs/power_grid_1200.rst``). Release 1.2's figures
come from its closure run (commit f4c3d1b, ``runs/signoff_1_2_closure.rst``),
whose database the release run rebuilds (``runs/release_1_2.rst``). Both
grades of release 1.2 are the same database under the two configurations.

Cells and cell flavours
-----------------------

=================================== ============== ==============
Figure                              Release 1.1    Release 1.2
=================================== ============== ==============
Synthesized cells                   61,338         61,837
Registers                           29,559         29,559
Placed cells (no fill or tap)       81,765         79,439
Cell area                           15,169 um2     14,981 um2
Utilization after routing           62.6%          62.1%
SLVT share, delivered netlist       5.12%          4.34%
Wire length                         602.3 mm       584.3 mm
=================================== ============== ==============

Synthesis at 833 ps added 499 cells (0.8%). Placement dropped 2,326, of
which 2,212 are the ECO's functional hold buffers of release 1.1 (below).
The SLVT share fell by 0.8 points, though the repairs worked to a shorter
period. Why they chose fewer SLVT cells on this placement was not
examined.

Timing
------

Setup and hold slack by mode and corner, from the sign-off reports. Release
1.1 at 833 ps was not timed at TT.

============================== ============ ============ ============ ============
Slack (ps)                     1.1, 943     1.1, 833     1.2, 943     1.2, 833
============================== ============ ============ ============ ============
Setup, func, SS                +80.1        -29.9        +132.8       +49.3
Setup, func, TT                +224.0       not timed    +224.3       +130.1
Setup, func, FF                +267.5       +157.2       +275.3       +171.4
Hold, func, SS                 +21.8        +21.8        +24.2        +24.2
Hold, func, TT                 +13.4        +13.4        +14.2        +14.2
Hold, func, FF                 +6.3         +6.3         +3.8         +3.8
Setup, shift, SS               +5,282.1     +5,284.7     +5,298.6     +5,298.6
Setup, shift, TT               +5,499.9     not timed    +5,506.8     +5,506.8
Setup, shift, FF               +5,610.9     +5,610.5     +5,622.8     +5,622.8
Hold, shift, SS / TT / FF      +21.8 /      same as      +24.2 /      same
                               +13.4 / +6.3 943          +14.2 / +3.8
============================== ============ ============ ============ ============

Hold does not depend on the core period, and shift mode runs both clocks at
10 ns, so those rows are the same at both grades of one database.

Clocks
------

======================================== ===================== =====================
Figure                                   Release 1.1           Release 1.2
======================================== ===================== =====================
Mean clk arrival at SS (sign-off)        287.9 ps              274.2 ps
Latency, worst clock (sign-off)          293.2 ps (pclk)       276.8 ps (pclk)
Skew (sign-off)                          27.4 ps               23.2 ps
Port registers from the mean (sign-off)  14.4 ps               13.3 ps
Clock slew at the registers, TT          31.7 ps               31.0 ps
clk at SS, clock report                  291.7 to 327.4 ps,    283.6 to 315.0 ps,
                                         mean 305.9            mean 293.0
clk at TT, clock report                  230.8 to 255.3 ps,    222.6 to 245.3 ps,
                                         mean 240.5            mean 230.3
clk at FF, clock report                  197.9 to 216.9 ps,    188.8 to 208.4 ps,
                                         mean 206.0            mean 197.5
pclk mean at SS / TT / FF, clock report  315.1 / 229.4 /       297.7 / 216.6 /
                                         179.5 ps              169.2 ps
======================================== ===================== =====================

Power and static drop
---------------------

Power on the stereo workload at TT, and the static drop per rail at that
power, from each grade's configuration.

=============================== ================ ================ ================ ================
Figure                          1.1, 1.06 GHz    1.1, 1.2 GHz     1.2, 1.06 GHz    1.2, 1.2 GHz
=============================== ================ ================ ================ ================
Power                           77.9 mW          87.1 mW          78.1 mW          87.3 mW
Macros                          58.9 mW          65.9 mW          58.9 mW          65.9 mW
Clock network                   5.45 mW          6.11 mW          5.73 mW          6.43 mW
Leakage                         3.20 mW          3.20 mW          3.20 mW          3.20 mW
Static drop, VDD                2.39%            2.68%            1.54%            1.72%
Static drop, VSS                1.75%            1.95%            1.59%            1.78%
=============================== ================ ================ ================ ================

The drop fell with the M8 straps at half their former pitch. The worst VDD
point lay at a tag macro on the south edge, whose current had come about
5 um down M7 from the nearest M8 strap (``runs/power_grid_1200.rst``). At 1.2 GHz release 1.1's database
would have taken 2.68% on VDD, over the 2.67% that the parent's share
allows.

Hold buffers by class
---------------------

Buffers in each final database by the endpoint they feed, from
``scripts/hold_buffers.py`` (``runs/hold_buffers.rst`` for release 1.1,
trial C1's stages for release 1.2, whose final DEF is the closure run's).

=================== ======== ======== ========= ======== =========
Release             Macro    Scan     Crossing  Other    Total
=================== ======== ======== ========= ======== =========
1.1                 1,374    12,315   165       689      14,543
1.2                 1,455    9,885    130       438      11,908
=================== ======== ======== ========= ======== =========

Release 1.1's ECO ran a full hold repair for two endpoints under its margin
and added 2,212 buffers, 1,977 of them on scan inputs. Release 1.2's routed
hold stayed over the margin, and its ECO added only the 108 shift-mode
buffers of the pclk-to-clk crossing. The closure run's stage table gives
each stage.
