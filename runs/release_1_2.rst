Release 1.2
===========

The release run is one ``make signoff RELEASE=1`` in a clean clone of commit
f09b79b, beside the lock folder, with an empty build folder and four layout
threads. It rebuilt every stage from the approved libraries to GDS with the
core clock at 833 ps, ran the whole sign-off command on eight cores under
the release bars, in which no item may be open, once under each grade's
configuration, and ran the project's own checks. The commit is release 1.2;
a clone carries no tag, so the commit names it.

The sign-off command ended::

  SIGNOFF PASS mangabey_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mangabey_rop_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "signoff: every level built, both grades signed off and
the project's checks passed". In each run the lock check found 0 of 16
locked files missing or changed and no pending row off the locked list, and
the record check held all 18 figures of that grade in ``runs/signoff.csv``
within 2%. The goals passed::

  1.06 GHz: synth_cells 61837 (at most 62000), power_mw 78.071 (at most 84.5),
            bench_quads_per_kcycle 934 (at least 900), die_area_um2 35246
  1.2 GHz:  ir_drop_pct 1.782 (at most 2.67), bench_quads_per_kcycle 934,
            die_area_um2 35246

The report lines are kept in ``runs/excerpts/release_1_2.txt``. The run took
about 85 minutes, 8 of them for the layout stages.

The database is the closure run's (commit f4c3d1b, whose tree differs from
the release's only in records and documents): ``5_final.def`` of both has
the MD5 sum ab79a62b2e68573e464b32be531229a1, and every sign-off figure of
both grades is the same but the RTL simulation time.

Results
-------

==================================== ======================= ======================= ==============
Figure                               1.06 GHz (943 ps)       1.2 GHz (833 ps)        Limit
==================================== ======================= ======================= ==============
Setup slack, func, SS / TT / FF      +132.8 / +224.3 /       +49.3 / +130.1 /        >= 0
                                     +275.3 ps               +171.4 ps
Hold slack, func, SS / TT / FF       +24.2 / +14.2 / +3.8 ps same                    >= 0
Setup slack, shift, SS / TT / FF     +5,299 / +5,507 /       same                    >= 0
                                     +5,623 ps
Hold slack, shift, SS / TT / FF      +24.2 / +14.2 / +3.8 ps same                    >= 0
Clock latency (mean arrival, SS)     274 ps clk, 277 ps pclk same                    350 ps
Clock skew                           23.2 ps                 same                    80 ps
Port registers from the mean         13.3 ps                 same                    47 and 41.65 ps
Clock slew at the registers, TT      31.0 ps                 same                    60 ps
Static IR drop, VDD / VSS            1.54% / 1.59%           1.72% / 1.78%           3%; 2.67% /
                                                                                     1.99% at 1.2 GHz
Power, workload at TT                78.1 mW (58.9 macros)   87.3 mW (65.9 macros)   84.5 mW (goal,
                                                                                     1.06 GHz)
Synthesized cells                    61,837                  same                    62,000 (goal)
Mutants caught, all and control      30 of 30, 20 of 20      same                    85%, 70%
Lines and branches covered           100% and 100%           same                    90%
Stereo workload                      934 quads per 1,000     same                    900
                                     cycles
Full-tile evictions, one bank        345 per 1,000 cycles    same                    320 (bench)
Die area                             35,246 um2              same                    35,245-35,246
DRC markers, router markers          0 and 0                 same                    0
==================================== ======================= ======================= ==============

Project checks of the same run:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make ir-share`` (1.2 GHz report)           VDD 1.7193% (at most 2.67), VSS 1.7824% (at
                                             most 1.99)
``make check-cells`` (delivered netlist)     SLVT 4.34% of 79,439 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,079 shifts
``make clock-report``, clk, SS / TT / FF     mean 293.0 / 230.3 / 197.5 ps, largest 315.0 /
                                             245.3 / 208.4 ps, skew 31.4 / 22.7 / 19.6 ps
``make check-floorplan``                     0 misses, 645 of 645 pins equal to 1.0's table
``make handoff-check`` (same database, after  PASS for both grades' SDC files (each read
the run)                                     alone within 1 ps of the committed constraints
                                             at its period), and 645 of 645 pins of the
                                             abstract equal to 1.0's
============================================ ===============================================

``runs/release_1_2_compare.rst`` sets these figures beside release 1.1's.

Not checked
-----------

DRC ran on the 74 windows that both configurations draw by default. Seeds 1
to 4 (``--only drc --seed N``) on trial C1's database, the same one, found
0 violations each, and the five draws cover 227 of the 368 windows, which
leaves 141 unchecked. Capture mode and macro clocking during scan shift have
no test of their own. No parent
has read the views.
