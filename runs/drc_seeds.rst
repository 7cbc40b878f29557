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
141 windows of release 1.2 have had no DRC. The stock markers lie in the
cells' own layers, as before. Their count is about 30% above release 1.1's
draws, and which windows or rules carry the rise was not examined.
