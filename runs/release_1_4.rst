Release 1.4
===========

The release run is one ``make signoff RELEASE=1`` in a clean clone of commit
0b3c57d, beside the lock folder, with an empty build folder and four layout
threads. It rebuilt every stage from the approved libraries to GDS with the
layout closed at 833 ps, ran the whole sign-off command under the release
bars, in which no item may be open, once under each grade's configuration,
and ran the project's own checks. The commit is release 1.4; a clone carries
no tag, so the commit names it.

The sign-off command ended::

  SIGNOFF PASS mangabey_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mangabey_rop_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "signoff: every level built, both grades signed off and
the project's checks passed". In each run the lock check found 0 of 16
locked files missing or changed, and the record check held every figure of
that grade in ``runs/signoff.csv`` within 2%. The goals passed::

  1.06 GHz: hold_slack_func_FF_ns 0.010702, hold_slack_shift_FF_ns 0.010702 (at least 0.0063),
            power_mw 77.79 (at most 78.1 and 84.5), synth_cells 61703 (at most 62000)
  1.2 GHz:  hold_slack_func_FF_ns 0.010702, hold_slack_shift_FF_ns 0.010702 (at least 0.0063),
            setup_slack_func_SS_ns 0.040335 (at least 0.020), ir_drop_pct 1.7777 (at most 2.67)

The report lines are kept in ``runs/excerpts/release_1_4.txt``. The run took
102 minutes.

The database is trial B's (run record Release 1.4 trials), built by the
same flow: ``5_final.def`` of both, and of the clean rebuild of commit
c035ce2 on which the record was renewed, has the MD5 sum
39b9d7001e2f9a2d5824b7f576035d9f. The record in ``runs/signoff.csv`` comes
from ``--only placement,routing,slack,power,size,constrained,exceptions
--record`` under each grade on that database.

A first release run, of commit 5a7e967, built the same database and ended
with ``SIGNOFF PASS`` under both configurations (29 passed in each), but the
target failed on ``make hold-buffers-fault`` alone: the fault renamed one of
placement's HB buffers, and release 1.4 bars HB cells at placement, so there
was none to rename. Commit 0b3c57d changes that fault target and the
documents, and nothing that the build or sign-off reads but the target's
own recipe, so the second run rebuilt the database byte for byte.

Results
-------

==================================== =========================== ========================== ================
Figure                               1.06 GHz (943 ps)           1.2 GHz (833 ps)           Limit
==================================== =========================== ========================== ================
Setup slack, func, SS / TT / FF      +101.5 / +199.8 / +258.9 ps +40.3 / +125.8 / +167.4 ps >= 0
Hold slack, func, SS / TT / FF       +32.9 / +20.6 / +10.7 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Setup slack, shift, SS / TT / FF     5,065 / 5,381 / 5,558 ps    same                       >= 0
Hold slack, shift, SS / TT / FF      +32.9 / +20.6 / +10.7 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Clock latency (mean arrival, SS)     263 ps clk, 255 ps pclk     same                       350 ps
Clock skew                           35.9 ps                     same                       80 ps
Port registers from the mean         17.2 ps                     same                       47 and 41.65 ps
Clock slew at the registers, TT      31.6 ps                     same                       60 ps
Static IR drop, VDD / VSS            1.54% / 1.59%               1.72% / 1.78%              3%; 2.67% /
                                                                                            1.99% at 1.2 GHz
Power, workload at TT                77.8 mW (58.9 macros)       87.0 mW (65.9 macros)      78.1 mW (goal,
                                                                                            1.06 GHz)
Synthesized cells                    61,703                      same                       62,000 (goal)
Placed cells, cell area              71,133, 14,544.1 um2        same                       reported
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
``make ir-share`` (1.2 GHz report)           pass VDD: 1.7203 % (at most 2.67) pass VSS: 1.7777 % (at most 1.99)
``make check-cells`` (delivered netlist)     SLVT 2.88% of 71,133 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1079 shifts
``make checks`` chains, final and tree stage 29,559 of 29,559 flops on 32 chains, 90 spare
                                             flops on none, PASS on both netlists
``make checks`` spares                       805 spares, 45 islands, largest distance
                                             25.9 um, revision pairs 0.162 um, none moved,
                                             resized or connected: PASS check_spares
``make checks`` revision                     check_revision: PASS
``make hold-buffers``                        2,762 hold buffers, at most 4,000
``make check-chains-fault``,                 check-chains-fault: PASS; hold-buffers-fault:
``make hold-buffers-fault``                  PASS, on copies with a port buffer made an HB
                                             cell
``make check-spares-fault``,                 check-spares-fault: PASS; check-revision-fault:
``make check-revision-fault``,               PASS; unclocked-fault: PASS, each on its bad
``make check-unclocked-fault``               inputs
``make spare-power``                         805 spares, 187.25 nW at TT, 98.444 um2
``make clock-report``, clk, SS / TT / FF     mean 283.3 / 222.7 / 191.4 ps, skew 76.3 /
                                             59.0 / 52.5 ps; macros 39.3 / 28.8 / 23.5 ps
                                             ahead of the register mean
``make check-floorplan``                     PASS check_floorplan: 0 misses
============================================ ===============================================

``make handoff`` and ``make handoff-check`` ran on the clean rebuild of
commit c035ce2, whose database is the release database byte for byte: both
grades' SDC files each read alone within 1 ps of the committed constraints
on every gated figure, and 645 of 645 pins equal to release 1.0's table.

Not run in the release run: DRC beyond the command's 74 windows, which
further draws cover (run record DRC on more windows), and CI, which runs
its own steps from a clean checkout.
