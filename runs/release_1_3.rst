Release 1.3
===========

The release run is one ``make signoff RELEASE=1`` in a clean clone of commit
c4dc8f6, beside the lock folder, with an empty build folder and four layout
threads. It rebuilt every stage from the approved libraries to GDS with the
layout closed at 833 ps, ran the whole sign-off command under the release
bars, in which no item may be open, once under each grade's configuration,
and ran the project's own checks. The commit is release 1.3; a clone carries
no tag, so the commit names it.

The sign-off command ended::

  SIGNOFF PASS mangabey_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mangabey_rop_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "signoff: every level built, both grades signed off and the project's checks passed". In each run the lock check found 0 of 16
locked files missing or changed, and the record check held every figure of
that grade in ``runs/signoff.csv`` within 2%. The goals of release 1.3 passed
with the others::

  1.06 GHz: hold_slack_func_FF_ns 0.010752, hold_slack_shift_FF_ns 0.010752 (at least 0.0063),
            power_mw 77.894 (at most 78.1 and 84.5), synth_cells 61837 (at most 62000)
  1.2 GHz:  hold_slack_func_FF_ns 0.010752, hold_slack_shift_FF_ns 0.010752 (at least 0.0063),
            setup_slack_func_SS_ns 0.047387 (at least 0.020), ir_drop_pct 1.781 (at most 2.67)

The report lines are kept in ``runs/excerpts/release_1_3.txt``. The run took
95 minutes.

The database is trial T12's (run record Hold repair trials (release 1.3)),
built by the same flow: ``5_final.def`` of both has the MD5 sum
27245a83761b1f3ad5e8e7c9ccc5770d. The record in ``runs/signoff.csv`` comes
from the closure run of commit c874d01 (``make signoff RECORD=1``, T8's
flow), whose placement, routing and slack figures were renewed with
``--record`` on T12's database after T12 changed the placement and the
scan restitch.

Results
-------

==================================== =========================== ========================== ================
Figure                               1.06 GHz (943 ps)           1.2 GHz (833 ps)           Limit
==================================== =========================== ========================== ================
Setup slack, func, SS / TT / FF      +111.2 / +210.3 / +265.5 ps +47.4 / +133.2 / +170.0 ps >= 0
Hold slack, func, SS / TT / FF       +33.8 / +20.1 / +10.8 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Setup slack, shift, SS / TT / FF     5,181 / 5,461 / 5,578 ps    same                       >= 0
Hold slack, shift, SS / TT / FF      +33.8 / +20.1 / +10.8 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Clock latency (mean arrival, SS)     279 ps clk, 277 ps pclk     same                       350 ps
Clock skew                           28.2 ps                     same                       80 ps
Port registers from the mean         11.4 ps                     same                       47 and 41.65 ps
Clock slew at the registers, TT      30.8 ps                     same                       60 ps
Static IR drop, VDD / VSS            1.54% / 1.59%               1.72% / 1.78%              3%; 2.67% /
                                                                                            1.99% at 1.2 GHz
Power, workload at TT                77.9 mW (58.9 macros)       87.1 mW (65.9 macros)      78.1 mW (goal,
                                                                                            1.06 GHz)
Synthesized cells                    61,837                      same                       62,000 (goal)
Placed cells, cell area              68,187, 14,281.0 um2        same                       reported
Mutants caught, all and control      100% and 100%               same                       85%, 70%
Lines and branches covered           100% and 100%               same                       90%
Stereo workload                      934 quads per 1,000         same                       900
                                     cycles
Full-tile evictions, one bank        345 per 1,000               same                       320 (bench)
                                     cycles
Die area                             35,246 um2                  same                       35,245-35,246
DRC markers, router markers          0 and 0                     same                       0
==================================== =========================== ========================== ================

Project checks of the same run:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make ir-share`` (1.2 GHz report)           pass VDD: 1.7156 % (at most 2.67) pass VSS: 1.7807 % (at most 1.99)
``make check-cells`` (delivered netlist)     SLVT 2.98% of 68,187 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1079 shifts
``make checks`` chains, final and tree stage 29,559 of 29,559 flops on 32 chains, PASS
                                             on both netlists
``make hold-buffers``                        1,577 hold buffers, at most 4,000
``make check-chains-fault``,                 check-chains-fault: PASS; hold-buffers-fault: PASS
``make hold-buffers-fault``
``make clock-report``, clk, SS / TT / FF     mean 298.7 / 234.8 / 201.4 ps, skew 67.5 /
                                             52.2 / 45.7 ps; macros 43.6 / 34.1 / 29.2 ps
                                             ahead of the register mean
``make check-floorplan``                     PASS check_floorplan: 0 misses
============================================ ===============================================

``make handoff`` and ``make handoff-check`` ran on T12's copy of the
database: both grades' SDC files each read alone within 1 ps of the
committed constraints on every gated figure, and 645 of 645 pins equal to
release 1.0's table.
