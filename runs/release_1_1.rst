Release 1.1
===========

The release run is one ``make signoff RELEASE=1`` in a clean clone of commit
5e48217, beside the lock folder, with an empty build folder and four layout
threads. It rebuilt every stage from the approved libraries to GDS, ran the
whole sign-off command on eight cores under the release bars, in which no
item may be open, wrote the hand-off views through ``make check-cells``, and
ran the project's own checks. The commit is release 1.1; a clone carries no
tag, so the commit names it.

The sign-off command ended::

  SIGNOFF PASS mangabey_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "signoff: every level built, sign-off passed and the
project's checks passed". The lock check found 0 of 15 locked files missing
or changed and no pending row off the locked list, and the record check held
all 16 figures of ``runs/signoff.csv`` within 2%. The goals check
passed all five goals, among them::

  synth_cells: 61338 (at most 62000)
  power_mw: 77.935 (at most 84.5)

The report lines are kept in ``runs/excerpts/release_1_1.txt``. The run took
about 50 minutes, 6 of them for the layout stages.

The database is the third closure run's (commit 42e254e, whose RTL differs
from the release's in one comment): ``5_final.def`` of both has the MD5 sum
d21c70d8158496f90f3f928c543c89f5, and every sign-off figure is the same but
the RTL simulation time.

Results
-------

==================================== ================================= ==============
Figure                               Release run                       Limit
==================================== ================================= ==============
Setup slack, func, SS / TT / FF      +80.1 / +224.0 / +267.5 ps        >= 0
Hold slack, func, SS / TT / FF       +21.8 / +13.4 / +6.3 ps           >= 0
Setup slack, shift, SS / TT / FF     +5,282 / +5,500 / +5,611 ps       >= 0
Hold slack, shift, SS / TT / FF      +21.8 / +13.4 / +6.3 ps           >= 0
Clock latency (mean arrival, SS)     288 ps clk, 293 ps pclk           350 ps
Clock skew                           27.4 ps                           80 ps
Port registers from the mean         14.4 ps                           47 ps
Clock slew at the registers, TT      31.7 ps                           60 ps
Static IR drop, VDD / VSS            2.39% / 1.75%                     3%
Power, workload at TT                77.9 mW (58.9 mW macros)          84.5 mW (goal)
Synthesized cells                    61,338                            62,000 (goal)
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
``make check-cells`` (delivered netlist)     SLVT 5.12% of 81,765 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,079 shifts
``make clock-report``, clk, SS / TT / FF     mean 305.9 / 240.5 / 206.0 ps, largest 327.4 /
                                             255.3 / 216.9 ps, skew 35.7 / 24.5 / 19.0 ps
``make check-floorplan``                     0 misses, 645 of 645 pins equal to 1.0's table
``make handoff-check`` (same database)       PASS, and 645 of 645 pins of the abstract equal
                                             to 1.0's (``runs/handoff_views.rst``)
============================================ ===============================================

``runs/release_1_1_compare.rst`` sets these figures beside release 1.0's.

Views
-----

``build/views`` of the release clone holds the GDS, the abstract with VDD and
VSS on their 21 M9 straps each, the netlist, Liberty and SPEF at SS, TT and
FF, one plain SDC per mode, the pin list and ``checksums.txt``. The views are
not committed.

Not checked
-----------

DRC ran on the command's 74 windows. Four more draws on the same database
are in ``runs/drc_seeds.rst``, which leaves 148 of the 368 windows
unchecked. Macro clocking during scan shift has no test
of its own. No parent has read the views.
