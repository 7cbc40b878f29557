Release 1.2 closure run
=======================

The closure run is one ``make signoff RECORD=1`` of commit f4c3d1b in a
fresh clone with an empty build folder and four layout threads, beside the
locked files, so that the lock check compares. It rebuilds every stage from
the approved libraries to GDS with the core clock at 833 ps, runs the whole
sign-off command on eight cores with ``--record`` under each grade's
configuration, 1.06 GHz first and then 1.2 GHz, and then the project's own
checks, ``make ir-share`` among them.

The final DEF equals trial C1's byte for byte (MD5 ab79a62b...), since the
flow runs the same steps at the same thread count
(``runs/speed_grade_trials.rst``).

Verdicts
--------

::

  SIGNOFF PASS mangabey_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mangabey_rop_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run compared the lock (3 of 3 items, 0 of 16 locked files missing or
changed) and passed its goals: at 1.06 GHz ``synth_cells`` 61,837 (at most
62,000) and ``power_mw`` 78.071 (at most 84.5), at 1.2 GHz ``ir_drop_pct``
1.782 (at most 2.67), and the throughput and outline goals in both.
``--record`` wrote both grades' figures to ``runs/signoff.csv``. The project's
checks all passed, and the target ended ``signoff: every level built, both
grades signed off and the project's checks passed``. The report lines are
kept in ``runs/excerpts/signoff_1_2_closure.txt``.

Figures
-------

Every figure that does not depend on the period is the same in both
reports, since both read one database.

==================================== ======================= ======================= ==================
Figure                               1.06 GHz (943 ps)       1.2 GHz (833 ps)        Release 1.1 (943)
==================================== ======================= ======================= ==================
Setup slack, func, SS / TT / FF      +132.8 / +224.3 /       +49.3 / +130.1 /        +80.1 / +224.0 /
                                     +275.3 ps               +171.4 ps               +267.5 ps
Hold slack, func, SS / TT / FF       +24.2 / +14.2 / +3.8 ps same                    +21.8 / +13.4 /
                                                                                     +6.3 ps
Setup slack, shift, SS / FF          +5,299 / +5,623 ps      same                    +5,282 / +5,611 ps
Hold slack, shift, SS / FF           +24.2 / +3.8 ps         same                    +21.8 / +6.3 ps
Clock mean arrival at SS, clk / pclk 274.2 / 276.8 ps        same                    287.9 / 293.2 ps
Clock skew                           23.2 ps                 same                    27.4 ps
Port registers from the mean, worst  13.3 ps                 same                    14.4 ps
Clock slew at the registers, TT      31.0 ps                 same                    31.7 ps
Synthesized cells                    61,837                  same                    61,338
Placed cells (no fill or tap)        79,439                  same                    81,765
Cell area                            14,981 um2              same                    15,169 um2
Utilization after routing            62.1%                   same                    62.6%
Wire length                          584.3 mm                same                    602.3 mm
Router and DRC markers               0 and 0                 same                    0 and 0
Power, workload at TT                78.1 mW                 87.3 mW                 77.9 mW
Power, macros / clock network        58.9 / 5.73 mW          65.9 / 6.43 mW          58.9 / 5.45 mW
Static IR drop, VDD / VSS            1.54% / 1.59%           1.72% / 1.78%           2.39% / 1.75%
Mutants, all and control             30 of 30; 20 of 20      same                    30 of 30; 20 of 20
Bench: quads, merged, full-tile      934, 504, 345           same                    934, 504, 345
==================================== ======================= ======================= ==================

The worst setup path at 833 ps runs from the replicator's ``issue_layer``
into ``g_lane[1].u_addr_unit.index[23]``, the class that failed first on
release 1.1's database. The worst hold at FF is a line macro's address input,
``g_bank[1].u_bank.u_tile_store.u_line_lo.u_macro/addr_in[5]``.

The project's checks on the same database:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make ir-share`` (1.2 GHz report)           VDD 1.7193% (at most 2.67), VSS 1.7824% (at
                                             most 1.99)
``make check-cells`` (delivered netlist)     SLVT 4.34% of 79,439 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,079 shifts
``make clock-report``, clk, SS               283.6 to 315.0 ps, mean 293.0, skew 31.4,
                                             port registers 7.8 ps
``make clock-report``, clk, TT               222.6 to 245.3 ps, mean 230.3, skew 22.7
``make clock-report``, clk, FF               188.8 to 208.4 ps, mean 197.5, skew 19.6
``make clock-report``, pclk, SS / TT / FF    mean 297.7 / 216.6 / 169.2 ps, skew 1.3 / 1.4 /
                                             1.6 ps
``make check-floorplan``                     0 misses, 645 pins equal to release 1.0's
============================================ ===============================================

Hold buffers by class
---------------------

``scripts/hold_buffers.py`` on the stages of trial C1, whose final DEF is
the closure run's, against release 1.1's (run record "Hold buffers and
the APB crossing (release 1.1)"):

=============================== ====== ====== ========= ====== ======
Stage, buffers added            Macro  Scan   Crossing  Other  Total
=============================== ====== ====== ========= ====== ======
Clock tree, 1.2                 1,226  5,950  0         238    7,414
Clock tree, 1.1                 1,069  6,307  0         279    7,655
Global route, 1.2               229    3,935  22        200    4,386
Global route, 1.1               228    4,031  1         250    4,510
ECO functional, 1.2             0      0      0         0      0
ECO functional, 1.1             77     1,977  0         158    2,212
ECO shift, 1.2                  0      0      108       0      108
ECO shift, 1.1                  0      0      164       2      166
Final database, 1.2             1,455  9,885  130       438    11,908
Final database, 1.1             1,374  12,315 165       689    14,543
=============================== ====== ====== ========= ====== ======

Routed hold at FF was +5.7 ps by the flow's timer, over the ECO's 5 ps
margin, so the functional pass repaired only three slew and load misses
(one buffer, one resize) and added no hold buffer. Release 1.1's 2,212
came from a full hold repair triggered by two endpoints under the margin
(``runs/hold_buffers.rst``), and the ECO now buffers such endpoints by hand.

Not run
-------

DRC ran on the 74 windows that both configurations draw by default. Seed 1
on trial C1's database drew 74 more, all without a violation (124 of 368
windows in all). Capture mode and macro clocking in scan shift were not
run.
