Release 1.0
===========

The release run is one ``make signoff RELEASE=1`` in a clean clone of commit
3ebbf83, beside the lock folder, with an empty build folder and four layout
threads. It rebuilt every stage from the approved libraries to GDS, ran the
whole sign-off command on eight cores under the release bars, in which no
item may be open, wrote the hand-off views through ``make check-cells``, and
ran the project's own checks. The commit is release 1.0; a clone carries no tag, so the commit names it.

The sign-off command ended::

  SIGNOFF PASS mangabey_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "every level built, sign-off passed and the project's
checks passed". The lock check compared the limits with the lock (0 of 1
locked files changed), and the record check held all 16 figures of
``runs/signoff.csv`` within 2%. The report lines are kept in
``runs/excerpts/release_1_0.txt``. The run took about 80 minutes, 7 of them for the
layout stages.

The database is the closure run's: the ECO ended at +42.4 ps of setup and
+7.8 ps of hold by the flow's timer in both runs, and every sign-off figure
is the same. The only difference is the control mutants, 20 of 20 against
19 of 20, because the bench gained the line macro read count
(``runs/tile_store_issue.rst``) between the two runs.

Results
-------

==================================== ================================= ==============
Figure                               Release run                       Limit
==================================== ================================= ==============
Setup slack, func, SS / TT / FF      +50.0 / +209.6 / +261.6 ps        >= 0
Hold slack, func, SS / TT / FF       +25.8 / +14.4 / +8.2 ps           >= 0
Setup slack, shift, SS / TT / FF     +5,115 / +5,387 / +5,538 ps       >= 0
Hold slack, shift, SS / TT / FF      +25.8 / +14.4 / +8.2 ps           >= 0
Clock latency (mean arrival, SS)     274 ps clk, 274 ps pclk           350 ps
Clock skew                           33.3 ps                           80 ps
Port registers from the mean         14.1 ps (func, SS)                47 ps
Clock slew at the registers, TT      34.3 ps                           60 ps
Worst data slew, SS                  257.7 ps                          320 ps
Static IR drop, VDD / VSS            2.67% / 1.99%                     3%
Power, workload at TT                86.4 mW (67.4 mW macros)
Mutants caught, all and control      30 of 30, 20 of 20                85%, 70%
Lines and branches covered           100% and 100%                     90%
Stereo workload                      934 quads per 1,000 cycles        900
Full-tile evictions, one bank        345 per 1,000 cycles              320 (bench)
Die area                             35,246 um2                        35,245-35,246
DRC markers, router markers          0 and 0                           0
==================================== ================================= ==============

Project checks of the same run:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make check-cells`` (delivered netlist)     SLVT 4.08% of 92,690 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,075 shifts
``make clock-report``, clk, SS / TT / FF     mean 295.2 / 231.8 / 198.7 ps, largest 319.7 /
                                             247.0 / 209.3 ps, skew 40.3 / 27.8 / 22.1 ps
``make check-floorplan``                     0 misses
``make handoff-check`` (after the run)       PASS, worst setup and hold of both modes equal
                                             to the committed constraints' (``runs/handoff_views.rst``)
============================================ ===============================================

Views
-----

``build/views`` of the release clone holds the GDS, the abstract with VDD and
VSS on their 21 M9 straps each, the netlist, Liberty and SPEF at SS, TT and
FF, one plain SDC per mode, the pin list and ``checksums.txt``. The views are
not committed.

Not checked
-----------

DRC ran on the command's 74 windows. Four more draws on the same database
are in ``runs/drc_seeds.rst``, which leaves 144 of the 368 windows
unchecked. No parent has read the views.
