Hold repair trials (release 1.3)
================================

Release 1.2 ended with 12,582 hold buffers under the extended count (11,908
by name), most of them on scan links between flops of different clock
leaves, on macro data inputs and from the router's padding (run records
"Hold repair (release 1.3)" and "Hold repair padding and the sign-off hold
difference"). These trials took the three causes out one after another, on
release 1.2's RTL and placement seed 1 unless noted, with the layout closed at
833 ps. Each ran the flow from a clean build to the ECO or the final stage in
a clone of the commit then current, and most were counted with
``scripts/hold_buffers.py`` on their ``4_eco`` database.

Levers
------

Scan restitch
  ``flow/scan_restitch.tcl`` runs in the clock tree stage after the tree is
  built and before any hold repair. It orders the flops leaf by leaf and
  cuts the order into the 31 clk chains, with the pclk flops on chain 31.
  Only SI pins and the data inputs of the scan_out gates are rewired. The
  first form ordered the leaves by the serpentine of their centres; the
  second walks the clock tree itself, so that a link between two leaves
  mostly joins two children of one buffer.

Macro clock offset
  The tag and line gates with their drive buffers move up the tree so that
  the macro clock pins lead the register mean.

Confined repair
  Every hold repair runs just under a margin of 0 with the hold uncertainty
  raised by the class margins, and with the router's option that keeps
  nothing in hand once the margin is met (``tools/tools.mk``). The ECO puts
  buffers in by hand, in rounds, where the endpoint keeps 20 ps of setup.
  HB cells serve hold repair alone.

Links by class
--------------

Scan links of the clock tree stage's netlist, counted by the restitch (the
same leaf net, the same nearest clock gate, neither), and SI endpoints under
the margin in the flow's timer at FF on the tree stage's database before its
hold repair (placement parasitics):

======================== ========== ============ ======= ========= ===========
Leaf order               Same leaf  Same gate    Other   SI under  SI under
                                                         11.5 ps   15 ps
======================== ========== ============ ======= ========= ===========
Serpentine of centres    28,543     26           958     389       675
Walk of the clock tree   28,542     675          310     33        134
======================== ========== ============ ======= ========= ===========

No link within one leaf was under 15 ps in either order.

Trials
------

Hold buffers in the ECO's database under the extended count (T1 by name
only, as the count then stood), with the flow's setup at SS and hold at FF
after the ECO:

==== ========================================================= ======== ===== ===== ======== ===== ======= ========
No.  Change against the row above                              Total    Macro Scan  Crossing Other Setup   Hold
                                                                                                   (ps)    (ps)
==== ========================================================= ======== ===== ===== ======== ===== ======= ========
T1   Restitch (centres), macro offset 45 ps, repairs as 1.2    2,745    282   546   193      1,724 +16.9   +5.1
T2   Margin in the uncertainty (9, macro 9, crossing 20 ps),   3,978    366   777   41       2,794 +10.8   +13.4
     hand buffers keep 20 ps of setup
T3   Restitch by the tree, HB cells for hold alone, margins    2,366    269   172   62       1,863 +22.6   +13.5
     11.5, macro 10.5, crossing 20 ps
T4   Design rule repair ahead of hold repair in global routing 2,366    269   172   62       1,863 +22.8   +14.8
T6   The router's confining option, ECO in rounds              813      174   60    100      479   +23.7   +10.6
T8   Margins by class, macro offset 35 ps with taps at or      908      56    72    105      675   +28.3   +11.1
     ahead of the target and pads ahead of the drive buffer
==== ========================================================= ======== ===== ===== ======== ===== ======= ========

T2 counted 1,123 HB cells that design rule repair and port buffering had
put in at placement, which the next trial kept out. In T3 and T4 the shift
mode's repair in global routing put 754 buffers on 167 endpoints under the
margin, and the functional repair 323 on 5. The router went on padding
endpoints after they met the margin even just under 0: in a global routing
session on T4's tree database a margin of -0.001, -0.01 and -0.1 ps gave 323,
320 and 303 buffers, and -0.01 ps with the confining option 4. T5 was T6
without the ECO's rounds; it left 2 functional and 2 shift endpoints under
their margins after one round.

Sign-off's slack check (``--only slack,electrical`` under the 1.2 GHz
configuration) on the final databases:

==== ============= ============= ======================================
No.  Setup, SS     Hold, FF      Notes
==== ============= ============= ======================================
T3   +27.2 ps      +12.6 ps      2,366 hold buffers
T6   +28.7 ps      +8.8 ps       813 hold buffers; skew 77.5 ps at SS
T8   +35.8 ps      +10.2 ps      908 hold buffers; skew 61.0 ps at SS
==== ============= ============= ======================================

Placements
----------

The buffer count and the setup slack move with placement, so T6's flow
was also run with placement seeds 2 and 3, to the ECO:

====== ======== ===== ===== ======== ===== =============== ========
Seed   Total    Macro Scan  Crossing Other Setup (ps)      Hold (ps)
====== ======== ===== ===== ======== ===== =============== ========
1      813      174   60    100      479   +23.7           +10.6
2      2,077    323   77    49       1,628 -4.1, ECO +55.3 +10.6
3      1,897    237   58    53       1,549 +22.5           +11.7
====== ======== ===== ===== ======== ===== =============== ========

Seeds 2 and 3 found 1,760 and 2,102 endpoints under the margins in the clock
tree stage against seed 1's 548, most of them register data between gated
branches (the tile store's ``p3_color`` and ``p4_line``, the link's
``l2_data``, the quad input's skid entries). All three stay under the 4,000
target. Seed 1 stays.

Macro clock offset
------------------

T6 aimed the macro clock pins 45 ps ahead of the register mean. The clock
tree stage read 34.5 ps on seed 1 and 32.6 and 32.5 ps on seeds 2 and 3. On
T6's final database ``scripts/clock_report.tcl`` read:

====== ============ ============ =============== ==========
Corner Register     Macros,      Macros ahead    clk skew
       mean (ps)    mean (ps)    (ps)            (ps)
====== ============ ============ =============== ==========
SS     304.0        263.4        40.6            77.5
TT     238.9        206.8        32.1            61.1
FF     204.7        177.0        27.7            51.9
====== ============ ============ =============== ==========

The macros spread from 243.1 to 307.2 ps at SS, from 3 ps behind to 61 ps
ahead of the mean, because each gate took the tap nearest its target and the
tree's steps are 20 to 35 ps. 77.5 ps of skew is too near the bar of 80 ps.
The offset was cut to 35 ps, each gate now takes the first tap at or ahead of
its target, and pads bring it back within 10 ps. A first try (T7) padded
behind the macros' drive buffer, where one BUFx4 drives the macro pins and
added about 45 ps at SS, and ended 10.5 ps ahead with line macros up to
17 ps after the mean. The pads now go ahead of the drive buffer. T8's
clock tree stage read 35.6 ps, with the macros from 261.0 to 275.1 ps, and
its final database:

====== ============ ============ =============== ==========
Corner Register     Macros,      Macros ahead    clk skew
       mean (ps)    mean (ps)    (ps)            (ps)
====== ============ ============ =============== ==========
SS     304.7        264.2        40.5            61.0
TT     239.4        208.0        31.4            46.6
FF     205.1        178.4        26.8            39.9
====== ============ ============ =============== ==========

The macros now spread over 16.5 ps at SS (255.9 to 272.4 ps), and the macro
class fell from 174 to 56 buffers.

Hold difference on a release 1.3 database
-----------------------------------------

``make hold-difference`` on T6's final database, against the parasitics of
sign-off's slack check (FF, both modes, endpoints under 30 ps, sign-off
minus flow):

=================== ======== ============== ======== ======== =======
Class               Under    Most negative  Mean     Largest  Margin
                    30 ps    (ps)           (ps)     (ps)     (ps)
=================== ======== ============== ======== ======== =======
Macro input         1,118    -3.56          -1.70    +0.86    10.0
Scan SI             54,508   -3.84          -0.68    +1.63    10.5
Crossing            241      -7.61          -6.44    -5.30    14.0
Clock gate enable   0 (548)  -5.84          -2.00    +1.07    12.5
Register data       18,240   -3.45          -1.13    +0.36    10.0
Output port         0 (752)  -3.93          -1.36    +2.01    10.5
=================== ======== ============== ======== ======== =======

Clock gate enables and output ports have no endpoint under 30 ps, so their
rows are taken over all their endpoints. The margins set are the larger of
this and release 1.2's measurement: registers 11.5 ps (scan inputs, release
1.2), macros 10.5 ps (release 1.2), clock gate enables 12.5 ps (this
database), output ports 13 ps (release 1.2) and the crossing 20 ps. The
margins of the gate enables and the output ports are held by the ECO's
endpoint list, because an uncertainty on a clock gate's clock pin passes on
to every register behind it.

Power
-----

The closure run of commit c874d01 (T8's flow, ``make signoff RECORD=1``)
passed every check under the 1.2 GHz configuration and every check but one
goal under the 1.06 GHz one: power on the stereo workload at TT read
78.179 mW against release 1.2's 78.071 mW (goal 78.1 mW). Against release
1.2's release run:

================== ============ ============
Figure (mW)        Release 1.2  c874d01
================== ============ ============
Total              78.071       78.179
Macros             58.943       58.948
Clock              5.728        5.887
Sequential         8.894        8.960
Combinational      4.506        4.384
Switching          7.644        7.742
Leakage            3.198        3.200
================== ============ ============

The 11,000 fewer hold buffers saved 0.12 mW of combinational power. The
scan links took 79.7 mm of wire against release 1.2's 42.6 mm (sums of the
Manhattan distance between consecutive flops), because the flops of one
clock leaf lie among those of others, and the wire capacitance at TT rose
from 89.6 to 95.4 pF. The clock tree differed in its leaf buffers (115
BUFx16f and 59 BUFx4 against 80 and 141) after placement had barred HB
cells from port and design rule buffering.

Three attempts followed, each to the final database and sign-off's power
check (``--only power``) under the 1.06 GHz configuration:

==== =============================================================== =========
No.  Change against T8                                               Power
==== =============================================================== =========
T10  ECO moves SLVT logic cells with 60 ps of setup to LVT (1,457)   78.148 mW
T11  as T10, and each macro gate placed beside its tap               78.130 mW
T12  as T10, placement buffers as in release 1.2 (HB cells allowed),  77.894 mW
     each group of sibling leaves walked as one, with the walk
     shortened by reversing stretches of it
==== =============================================================== =========

T11 moved the macro clock gates beside their taps so that the long wires to
the macros carry the gated clock; it saved 0.007 mW of clock power, and its
macros came 22.4 ps ahead instead of 35, so it was dropped. In T12 the scan
links took 60.6 mm of wire, and 2,018 links join sibling leaves under one
gate (T8: 675). T12's clock power was 5.761 mW, switching 7.606 and combinational
4.278, and it keeps 1,577 hold buffers under the extended count: 908 by
name, 636 HB cells of the placement's port and design rule buffers and 33
buffers added after placement. Release 1.3 is built with T12's flow.

