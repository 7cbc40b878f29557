Closure run
===========

The closure run is one ``make signoff RECORD=1`` in a fresh clone of commit
51dfbe9 with an empty build folder and four layout threads. It rebuilt every
stage from the approved libraries to GDS, ran the whole sign-off command on
eight cores with ``--record``, and then the project's own checks. The
sign-off command ended SIGNOFF PASS, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable (the clone had no
lock folder beside it, and ``--record`` writes the record instead of
comparing it). Every project check passed and the target ended with "every
level built, sign-off passed and the project's checks passed". The sign-off
part took 56 minutes. Its report lines are kept in
``runs/excerpts/signoff_closure.txt`` and its figures in
``runs/signoff.csv``.

Rebuild against the second whole run
------------------------------------

Before the tile store change, a clean rebuild of commit da07878 gave the
second whole run's database again: 72,902 synthesized cells, the same ECO
figures (+86.7 ps setup, +7.0 ps hold by the flow's timer) and the same
clock report. The flow therefore repeats at a fixed thread count. The
closure run's database differs from the second run's for one reason, the
tile store's issue rule (``runs/tile_store_issue.rst``), which adds 87 cells
to the synthesized netlist and moves the placement. A trial rebuild of the
same change before the run gave the same figures as the run, stage by stage.

Results
-------

==================================== ================================= =========== ============
Figure                               Closure run                       Second run  Limit
==================================== ================================= =========== ============
Setup slack, func, SS / TT / FF      +50.0 / +209.6 / +261.6 ps        +91.3 (SS)  >= 0
Hold slack, func, SS / TT / FF       +25.8 / +14.4 / +8.2 ps           +6.8 (FF)   >= 0
Setup slack, shift, SS               +5,115 ps                                     >= 0
Hold slack, shift, SS / TT / FF      +25.8 / +14.4 / +8.2 ps           +5.3 (FF)   >= 0
Clock latency (mean arrival, SS)     274 ps clk, 274 ps pclk           280, 288    350 ps
Clock skew                           33.3 ps                           39.2 ps     80 ps
Port registers from the mean, func   14.1 ps (SS)                      10.8 ps     47 ps
Port registers from the mean, shift  20.3 ps (SS)                                  500 ps
Clock slew at the registers, TT      34.3 ps                           34.4 ps     60 ps
Worst data slew, SS                  257.7 ps                          265.1 ps    320 ps
Synthesized cells                    72,989 (29,415 registers)         72,902      150,000
Placed cells (no fill or tap)        92,690                            93,679
Utilization after routing            64.2%                             64.5%
Router and DRC markers               0 and 0                           0 and 0     0
Static IR drop, VDD / VSS            2.67% / 1.99%                     2.80/2.07%  3%
Power, workload at TT                86.4 mW (67.4 mW macros)          90.1 mW
Lines and branches covered           100% and 100%                     same        90%
Mutants caught, all and control      30 of 30, 19 of 20                same        85%, 70%
Stereo workload                      934 quads per 1,000 cycles        915         900
Merged evictions, one bank           504 per 1,000 cycles              504         450 (bench)
Full-tile evictions, one bank        345 per 1,000 cycles                          320 (bench)
Die area                             35,246 um2                        35,246      35,245-35,246
==================================== ================================= =========== ============

The project's checks on the same database:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make check-cells`` (delivered netlist)     SLVT 4.08% of 92,690 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,075 shifts
``make clock-report``, clk, SS               279.4 to 319.7 ps, mean 295.2, skew 40.3,
                                             port registers 5.4 ps
``make clock-report``, clk, TT               219.2 to 247.0 ps, mean 231.8, skew 27.8
``make clock-report``, clk, FF               187.2 to 209.3 ps, mean 198.7, skew 22.1
``make clock-report``, pclk, SS / TT / FF    mean 294.2 / 214.1 / 167.5 ps, skew 1.6 / 1.3 /
                                             1.2 ps
``make check-floorplan``                     0 misses (outline, macros, pins, chains)
============================================ ===============================================

Setup slack at SS fell from +91.3 to +50.0 ps with the new placement and
stays well inside the period. The clock report's skew is the spread of all
register arrivals, which is not how sign-off measures it, and both are under
80 ps.

Mutants
-------

The command's survivor 101 forces the line macros' read enable of one
tile store on in every cycle. The tile store's assertions on the t+1 rule
fail on that change in every bench run on the RTL, but the command's mutant
runs simulate a synthesized copy of the design, which holds no assertions,
and no block output changes, so it still counts the mutant as surviving.

What was not checked
--------------------

The lock was not compared in this run, since the clone had no lock folder
beside it; ``signoff run --only lock`` in the project passed before the run.
DRC ran on the command's sample of 74 of the 368 windows; four more draws are
recorded in ``runs/drc_seeds.rst``.
