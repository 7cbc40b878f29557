DRC on more windows
===================

The sign-off command runs the DRC deck on 74 of the die's 368 windows of
about 10 um, drawn from its seed. On the closure run's database (commit
51dfbe9) the drc check was run four more times, each with another seed and
its own output folder::

  signoff run signoff/mangabey_rop.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN

Seed 0 is the draw of the whole run. Each run took about 53 minutes on two
cores, two at a time, beside the whole run.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            109,065    14
1       74      0            110,521    14
2       74      0            110,575    13
3       74      0            110,499    13
4       74      0            109,816    13
======= ======= ============ ========== ==================================

Every draw passed: no marker lies outside the rules that stock blocks break
too, so the flow needed no change. The five draws together cover 224 of the
368 windows. The stock markers fall in the same rules in every draw, nearly
all of them in the via rules V2.M3.AUX.2 to V7.M8.AUX.2 (about 93,000 a
draw), M1.S.2 and LIG.S.4-5 (about 7,500 each); M4.S.5, M5.S.5, V0.S.1,
M4.S.3, M4.S.4, LIG.LISD.S.7 and GATE.S.1 hold a few hundred or fewer. The
seed 0 counts by rule were::

  V7.M8.AUX.2     34650
  V4.M5.AUX.2     23356
  V6.M7.AUX.2     16265
  V2.M3.AUX.2     11145
  V5.M6.AUX.2      7734
  M1.S.2           7367
  LIG.S.4-5        7193
  M4.S.5            891
  M5.S.5            246
  V0.S.1             82
  M4.S.3             63
  M4.S.4             27
  LIG.LISD.S.7       24
  GATE.S.1           22

The windows of each draw were listed by ``scripts/drc_windows.py``, which
reads each window's GDS in the run folders and names the tile under the
middle of its clipped layers, as column and row from the southwest corner.
Because the tile is inferred from clipped shapes, a window near a macro edge
may be named one tile off; within each draw the 74 windows came out
distinct::

  mangabey_rop: 74 windows (column,row): 0,3 0,8 0,11 1,7 1,9 1,10 1,11 2,0 
    2,1 2,2 2,5 2,7 3,0 3,1 3,2 3,5 4,2 4,7 5,4 6,8 7,3 7,5 7,7 7,10 8,10 10,4 
    10,5 10,8 10,12 11,8 11,9 11,14 12,0 12,5 12,6 12,7 12,8 12,10 12,12 13,0 
    13,1 13,8 13,12 14,1 14,5 14,9 14,10 14,14 15,3 15,4 15,6 15,10 15,13 16,5 
    16,6 16,7 17,7 17,8 17,10 17,12 18,5 18,15 19,3 19,10 19,14 20,6 20,13 21,5 
    21,6 21,8 21,11 22,0 22,5 22,10
  drc_seed1: 74 windows (column,row): 0,3 0,7 0,8 1,2 1,4 1,6 1,7 1,10 1,11 
    1,12 2,0 2,3 2,4 2,7 2,11 2,13 2,15 3,2 3,3 3,5 3,7 3,8 3,15 4,3 4,8 5,13 7,5 
    7,7 7,8 7,10 8,2 8,3 8,8 8,11 8,12 8,15 9,0 9,4 9,5 9,13 10,5 10,8 11,6 11,8 
    11,9 12,6 12,10 12,12 13,5 13,9 13,14 14,0 14,4 14,5 14,8 14,9 14,10 14,13 
    15,1 15,5 15,9 16,2 16,10 17,9 17,10 18,6 19,14 20,4 20,9 21,4 21,5 21,10 
    22,6 22,7
  drc_seed2: 74 windows (column,row): 0,8 1,2 1,9 1,12 1,15 2,5 2,8 2,9 2,13 
    2,14 3,8 3,13 4,7 4,10 4,12 4,14 5,5 5,6 6,8 7,7 7,13 8,0 8,1 8,8 8,9 8,11 
    8,14 9,2 9,5 9,10 9,12 9,14 10,6 10,8 11,5 12,0 12,2 12,15 13,0 13,1 13,2 
    13,3 13,9 13,13 13,14 14,2 14,5 14,12 14,13 15,3 15,6 15,9 16,0 16,5 16,7 
    17,9 17,10 18,6 18,9 18,11 18,12 18,13 18,14 19,1 19,6 19,9 19,11 19,12 20,6 
    20,12 21,4 21,12 21,14 22,5
  drc_seed3: 74 windows (column,row): 0,2 0,4 0,6 0,14 1,12 1,13 2,8 2,12 
    2,14 2,15 3,3 3,5 3,6 3,8 3,10 3,11 3,12 3,14 4,2 6,8 7,1 7,2 7,4 7,6 7,7 8,0 
    8,1 8,3 8,8 8,10 8,12 9,2 9,4 9,6 9,8 9,11 9,13 10,1 10,5 10,9 10,12 11,7 
    12,5 12,14 13,3 13,4 13,6 13,7 14,4 14,8 14,9 14,14 15,3 15,4 15,6 15,7 16,5 
    16,14 17,0 17,5 17,7 17,12 18,1 18,5 18,14 19,10 19,12 20,2 20,6 20,10 20,11 
    21,5 21,7 22,9
  drc_seed4: 74 windows (column,row): 0,8 0,11 0,15 1,2 1,4 1,7 1,9 1,11 1,13 
    2,0 2,3 2,14 3,0 3,7 3,15 4,4 4,10 4,11 4,13 4,14 5,8 6,4 6,10 7,5 7,7 7,14 
    8,5 8,8 8,10 8,11 8,14 9,5 9,11 9,14 10,2 10,7 11,4 11,6 11,9 12,8 12,9 12,10 
    13,8 13,12 14,1 14,4 14,14 15,3 15,8 15,11 15,13 16,6 17,0 17,6 17,8 17,9 
    17,13 18,0 18,3 18,6 18,9 18,11 19,4 19,6 19,8 19,14 20,3 20,6 20,8 20,11 
    20,13 21,6 21,8 21,9
  union: 224 distinct windows of 368

The other 144 windows have not been checked on this database.

Release 1.1
-----------

On release 1.1's final database, which the second 1.1 closure run (commit
ce72819) rebuilt byte for byte, the drc check ran with seeds 1 to 4 beside
that run's own draw (seed 0), with the same command, two at a time. Each
took about 50 minutes on two cores.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            113,586    14
1       74      0            113,442    14
2       74      0            112,045    14
3       74      0            113,771    13
4       74      0            112,912    14
======= ======= ============ ========== ==================================

The five draws cover 222 of the 368 windows (``scripts/drc_windows.py``), so
146 windows of release 1.1 have had no DRC.

Release 1.1 with macro clock gates
----------------------------------

The macro clock gates changed the layout, so the draws were made again on
the third 1.1 closure run's database (commit 42e254e), which the release run
(commit 5e48217) rebuilt byte for byte: seed 0 is the release run's own
draw, and seeds 1 to 4 ran with the same command, two at a time, about 50
minutes each on two cores.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            113,327    14
1       74      0            113,833    13
2       74      0            113,084    13
3       74      0            112,117    13
4       74      0            113,006    13
======= ======= ============ ========== ==================================

The five draws cover 220 of the 368 windows (``scripts/drc_windows.py``), so
148 windows of release 1.1 have had no DRC.

Release 1.2
-----------

Release 1.2 has a new placement and M8 straps at half their former pitch,
so the draws were made again on trial C1's database, which the closure run
(commit f4c3d1b) and the release run (commit f09b79b) rebuilt byte for byte.
Seed 0 is the release run's own draw, which both grades' configurations
take, and seeds 1 to 4 ran with ``signoff run signoff/mangabey_rop.toml
--only drc --seed N -j 2``, up to two at a time, 46 to 54 minutes each.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            146,043    13
1       74      0            148,287    14
2       74      0            146,033    14
3       74      0            147,901    13
4       74      0            147,344    14
======= ======= ============ ========== ==================================

The five draws cover 227 of the 368 windows (``scripts/drc_windows.py``), so
141 windows of release 1.2 have had no DRC. The stock markers are about
30% above release 1.1's draws, and the next section traces the rise.

Stock markers, release 1.1 and 1.2
----------------------------------

The release runs' own draws (seed 0) were compared: release 1.1's release
run (commit 5e48217) and release 1.2's (commit f09b79b). No DRC was run
again. The figures come from each run's stored marker list and window GDS
files (``build/signoff/mangabey_rop/drc``) and final layout
(``build/flow/5_final.gds``), read by ``scripts/drc_stock.py`` with the
KLayout Python module::

  scripts/drc_stock.py R11/build/signoff/mangabey_rop R12/build/signoff/mangabey_rop \
    --gds R11/build/flow/5_final.gds R12/build/flow/5_final.gds \
    --labels "Release 1.1" "Release 1.2" --width 229.824 --height 153.36

R11 and R12 stand for the two runs' folders. Release 1.2's grade of
1.2 GHz takes the same draw, and its marker list is identical to that of
the 1.06 GHz grade. The script took 51 seconds.

Markers by rule over each draw of 74 windows:

============ =========== =========== ==========
Rule         Release 1.1 Release 1.2 Difference
============ =========== =========== ==========
V7.M8.AUX.2       35,273      69,499    +34,226
V4.M5.AUX.2       23,422      23,388        -34
V6.M7.AUX.2       16,437      16,357        -80
V2.M3.AUX.2       11,129      11,149        +20
V5.M6.AUX.2        9,929       8,947       -982
M1.S.2             7,784       7,775         -9
LIG.S.4-5          7,539       7,431       -108
M4.S.5             1,242       1,043       -199
M5.S.5               342         278        -64
V0.S.1                83          84         +1
M4.S.3                74          55        -19
M4.S.4                24          25         +1
LIG.LISD.S.7          16          12         -4
GATE.S.1              33           0        -33
total            113,327     146,043    +32,716
============ =========== =========== ==========

With the same seed, the two draws differ in five windows, so the draw
depends on the layout too. Release 1.1 alone has the windows (column,row) 6,7 7,12
10,8 15,5 16,5, and release 1.2 alone has 3,0 5,9 8,3 13,15 22,10. The
other 69 windows are in both. For a comparison by window, each marker of
the list is given to the tile under the centre of its box. The list also
holds markers in the windows' margins, so 688 markers of release 1.1 and
983 of release 1.2 fall in tiles outside their draw, and they count only
in the table above. Markers by rule on the 69 shared windows:

============ =========== =========== ==========
Rule         Release 1.1 Release 1.2 Difference
============ =========== =========== ==========
V7.M8.AUX.2       32,795      64,773    +31,978
V4.M5.AUX.2       21,616      21,616         +0
V6.M7.AUX.2       15,246      15,246         +0
V2.M3.AUX.2       10,263      10,263         +0
V5.M6.AUX.2        9,158       8,339       -819
M1.S.2             7,191       7,303       +112
LIG.S.4-5          6,949       6,967        +18
M4.S.5             1,168         973       -195
M5.S.5               316         266        -50
V0.S.1                71          79         +8
M4.S.3                72          53        -19
M4.S.4                22          23         +1
LIG.LISD.S.7          16          12         -4
GATE.S.1              33           0        -33
total            104,916     135,913    +30,997
============ =========== =========== ==========

The whole rise is in V7.M8.AUX.2, which nearly doubled, while the other
rules together fell by 981 markers on the shared windows. The rule wants a
V7 cut exactly as wide as the M8 above it, across the M8 direction. M8
carries only the 1.6 um supply straps, so every V7 cut under them is a
marker. Counted by the centre of each shape in the window GDS, the
V7.M8.AUX.2 markers equal the V7 shapes in every one of the 69 shared
windows, on both releases:

=========== ========= =========== ============= =========
Release     V7 shapes V7.M8.AUX.2 Windows equal V8 shapes
=========== ========= =========== ============= =========
Release 1.1    32,795      32,795      69 of 69    22,089
Release 1.2    64,773      64,773      69 of 69    43,282
=========== ========= =========== ============= =========

Release 1.2 placed the M8 straps every 5.4 um for each net instead of every
10.8 um (``strap_m8``), and on the whole final layout the M8, V7 and V8
shapes are exactly twice release 1.1's:

===== =========== =========== ==========
Layer Release 1.1 Release 1.2 Difference
===== =========== =========== ==========
V5         40,539      37,438     -3,101
V7        172,872     345,744   +172,872
M8          1,792       3,584     +1,792
V8        115,248     230,496   +115,248
===== =========== =========== ==========

The V8 cuts doubled as well but add no marker, because the deck has no
matching width rule for V8 against M9. By window, V7.M8.AUX.2 rose by a
factor of 1.58 to 3.30 (median 1.92). The factor is not 2 in every window,
because a tile 9.585 um tall can hold one or two of the old straps, which
lay 5.4 um apart with the nets alternating, and three or four of the new
ones at 2.7 um. The stock markers therefore grew with the power grid and
not with the cells. V7.M8.AUX.2 is one of the rules that stock blocks break
too, so the added markers are no violation.

The via rules V2.M3.AUX.2, V4.M5.AUX.2 and V6.M7.AUX.2 have exactly the
same counts on the shared windows, since the grid below M7 did not change.
The other rules moved by -172 to +111 markers a window (median -9) with the
new placement and routing. The largest fall, 819 V5.M6.AUX.2 markers,
comes beside 3,101 fewer V5 shapes on the die (7.6%), and the 33 GATE.S.1
markers of release 1.1 are gone. Neither was traced to its cells or nets.
The M8 straps over each window were not counted directly, only the V7
cuts, and the windows outside both draws were not checked.

Release 1.3
-----------

Seeds 1 and 2 ran on the closure run's database of commit c874d01 (T8's
flow), two at a time on two cores each beside that run, with no violation
in either draw (148,801 and 148,304 stock markers). With the closure run's
own draw they cover 166 of the 368 windows of that database. Release 1.3's
flow then changed the placement buffers and the scan restitch (trial T12),
so those draws are of another layout. Seeds 1 and 2 on T12's database, the
release database, were started and stopped unfinished to free the cores for
the release run. On release 1.3's database only the release run's draw of
74 windows has run, without a violation, and 294 windows have had no DRC.

Release 1.4
-----------

Release 1.4's database (trial B's flow, byte for byte the release run's)
had the release run's own draw (seed 0) and nine more, seeds 1 to 9, each
with its own output folder, two or three at a time on two cores each beside
the record and release runs. No draw found a violation.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            148,554    14
1       74      0            147,082    14
2       74      0            147,755    14
3       74      0            148,563    13
4       74      0            147,400    14
5       74      0            153,313    14
6       74      0            151,611    13
7       74      0            147,953    14
8       74      0            149,057    14
9       74      0            151,566    14
======= ======= ============ ========== ==================================

``scripts/drc_windows.py`` on the ten run folders counts 291 distinct
windows of the 368, so 77 windows of release 1.4's layout have had no DRC.

Release 1.5
-----------

Release 1.5 has a new placement, so the draws were made again on the
release candidate run's database (commit 2b229de), which the release run
(commit cbd122c) rebuilt byte for byte. Seed 0 is the release run's own
draw, and seeds 1 to 9 ran on the candidate's folder with ``signoff run
signoff/mangabey_rop.toml --only drc --seed N -j 2``, four and then five at
a time beside the release run, 24 to 28 minutes each. No draw found a
violation.

======= ======= ============ ========== ==================================
Seed    Windows Violations   Stock      Stock rules with markers
                             markers
======= ======= ============ ========== ==================================
0       74      0            147,837    13
1       74      0            148,811    14
2       74      0            148,568    14
3       74      0            147,514    13
4       74      0            148,606    14
5       74      0            151,154    13
6       74      0            152,058    14
7       74      0            147,791    13
8       74      0            148,458    14
9       74      0            149,027    13
======= ======= ============ ========== ==================================

``scripts/drc_windows.py`` on the ten run folders counts 288 distinct
windows of the 368, so 80 windows of release 1.5's layout have had no DRC.
