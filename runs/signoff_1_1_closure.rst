Release 1.1 closure run
=======================

Each closure run is one ``make signoff RECORD=1`` in a fresh clone with an
empty build folder and four layout threads, beside the locked files, so that
the lock check compares. It rebuilds every stage from the approved libraries
to GDS, runs the whole sign-off command on eight cores with ``--record``, and
then the project's own checks.

First closure run
-----------------

The first run, of commit b0eee19, ended::

  SIGNOFF OPEN mangabey_rop (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the goals, where power (86.6 mW) stood open on the
pending list. Hold in shift mode at FF passed by 0.045 ps, on the crossing
from the APB write data into the layer hold registers::

  0.0000 u_apb.wdata[14]$_DFFE_PP_ -> u_regs.g_layer[5].hold_q[14]$_SDFFE_PP0P_

That crossing is timed for hold in shift mode only, and the ECO repaired
functional timing alone, so nothing had restored the margin that detailed
routing took. The flow's timer read the same path at +6.1 ps in a session
with the FF corner alone. The ECO now also repairs shift-mode hold: every
endpoint under 5 ps, and every pclk-to-clk endpoint under 20 ps, gets a hold
buffer. On the first run's routed database that put in 122 buffers and took
shift hold at FF to +5.3 ps in sign-off's slack check, with setup unchanged
at +36.2 ps. A first version of the step, which looked only at the 200 worst
hold paths with a crossing margin of 12 ps, buffered 19 endpoints and left
+3.5 ps.

Second closure run
------------------

The second run, of commit ce72819, rebuilt the same database up to the ECO,
which put in the 122 hold buffers, and ended::

  SIGNOFF OPEN mangabey_rop (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared (3 of 3 items equal). The goals check passed the
bench, die area and cell goals and left the power goal open on the pending
list::

  fail power_mw: 86.598 (at most 84.5) [open: ...]

``--record`` wrote the figures to ``runs/signoff.csv``. The target then ran
the project's checks, which all passed, and ended with ``signoff: failed:
sign-off-verdict``, because only ``SIGNOFF PASS`` counts. The sign-off part
took 44 minutes beside other runs. Its report lines are kept in
``runs/excerpts/signoff_1_1_closure.txt``. The final database equals the one
on which ``make handoff`` was run (``runs/handoff_views.rst``).

Results
-------

==================================== ================================= ============ ============
Figure                               Second 1.1 closure run            Release 1.0  Limit
==================================== ================================= ============ ============
Setup slack, func, SS / TT / FF      +36.2 / +231.7 / +277.8 ps        +50.0 (SS)   >= 0
Hold slack, func, SS / TT / FF       +22.1 / +13.0 / +5.3 ps           +8.2 (FF)    >= 0
Setup slack, shift, SS / FF          +5,062 / +5,520 ps                +5,115 (SS)  >= 0
Hold slack, shift, SS / FF           +22.1 / +5.3 ps                   +8.2 (FF)    >= 0
Clock latency (mean arrival, SS)     282 ps                            274 ps       350 ps
Clock skew                           24.6 ps                           33.3 ps      80 ps
Port registers from the mean, worst  15.1 ps                           20.3 ps      47 ps func
Clock slew at the registers, TT      30.6 ps                           34.3 ps      60 ps
Synthesized cells                    61,446 (29,559 registers)         72,989       62,000 (goal)
Placed cells (no fill or tap)        78,531                            92,690
Cell area                            14,944 um2                        15,716 um2
Utilization after routing            62.0%                             64.2%
Router and DRC markers               0 and 0                           0 and 0      0
Static IR drop, VDD / VSS            2.67% / 1.99%                     same         3%
Power, workload at TT                86.6 mW (67.5 mW macros)          86.4 (67.4)  84.5 (goal)
Mutants, all and control             29 caught and 1 hung of 30; 19    30 of 30; 20 85%, 70%
                                     and 1 of 20                       of 20
Stereo workload                      934 quads per 1,000 cycles        934          900
Merged evictions, one bank           504 per 1,000 cycles              504          450 (bench)
Full-tile evictions, one bank        345 per 1,000 cycles              345          320 (bench)
Die area                             35,246 um2                        35,246       35,245-35,246
==================================== ================================= ============ ============

The project's checks on the same database:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make check-cells`` (delivered netlist)     SLVT 4.24% of 78,531 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,079 shifts
``make clock-report``, clk, SS               282.2 to 321.6 ps, mean 300.2, skew 39.3,
                                             port registers 14.7 ps
``make clock-report``, clk, TT               221.6 to 250.0 ps, mean 236.6, skew 28.4
``make clock-report``, clk, FF               189.3 to 213.5 ps, mean 203.2, skew 24.2
``make clock-report``, pclk, SS / TT / FF    mean 300.2 / 218.3 / 170.5 ps, skew 2.0 / 1.6 /
                                             1.6 ps
``make check-floorplan``                     0 misses (outline, macros, pins against 1.0's
                                             table, chains)
============================================ ===============================================

The worst setup path starts at the input FIFO's read pointer and runs
through its select of four slots and the combine decision into the victim
order bits (+36.2 ps). The paths from the replicator into the address units
follow at +46.6 ps.

Third closure run
-----------------

The tile store's macros were then put on gates of their own (run record
"Macro clocks"). The third run, of commit 42e254e, ended::

  SIGNOFF PASS mangabey_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared (3 of 3 items equal), and the goals check passed all
five goals::

  synth_cells: 61338 (at most 62000)
  power_mw: 77.935 (at most 84.5)

signoff/pending had no row left and was removed before the run. ``--record``
wrote the figures to ``runs/signoff.csv``, and the project's checks all
passed (``signoff: every level built, sign-off passed and the project's
checks passed``). The report lines are kept in
``runs/excerpts/signoff_1_1_closure3.txt``.

==================================== ======================== ======================= =============
Figure                               Third closure run        Second closure run      Release 1.0
==================================== ======================== ======================= =============
Setup slack, func, SS / TT / FF      +80.1 / +224.0 /         +36.2 / +231.7 /        +50.0 (SS)
                                     +267.5 ps                +277.8 ps
Hold slack, func, SS / TT / FF       +21.8 / +13.4 / +6.3 ps  +22.1 / +13.0 / +5.3 ps +8.2 (FF)
Setup slack, shift, SS / FF          +5,282 / +5,611 ps       +5,062 / +5,520 ps      +5,115 (SS)
Hold slack, shift, SS / FF           +21.8 / +6.3 ps          +22.1 / +5.3 ps         +8.2 (FF)
Clock latency (mean arrival, SS)     288 ps (clk), 293 (pclk) 282 ps                  274 ps
Clock skew                           27.4 ps                  24.6 ps                 33.3 ps
Port registers from the mean, worst  14.4 ps                  15.1 ps                 20.3 ps
Clock slew at the registers, TT      31.7 ps                  30.6 ps                 34.3 ps
Synthesized cells                    61,338                   61,446                  72,989
Placed cells (no fill or tap)        81,765                   78,531                  92,690
Cell area                            15,169 um2               14,944 um2              15,716 um2
Utilization after routing            62.6%                    62.0%                   64.2%
Router and DRC markers               0 and 0                  0 and 0                 0 and 0
Static IR drop, VDD / VSS            2.39% / 1.75%            2.67% / 1.99%           2.67% / 1.99%
Power, workload at TT                77.9 mW                  86.6 mW                 86.4 mW
Power, macros / logic                58.9 / 19.0 mW           67.5 / 19.1 mW          67.4 / 19.0
Clock network power                  5.45 mW                  5.65 mW
Mutants, all and control             30 of 30; 20 of 20       29 and 1 hung of 30;    30 of 30; 20
                                                              19 and 1 of 20          of 20
Bench: quads, merged, full-tile      934, 504, 345            934, 504, 345           934, 504, 345
==================================== ======================== ======================= =============

The project's checks on the same database:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make check-cells`` (delivered netlist)     SLVT 5.12% of 81,765 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1,079 shifts
``make clock-report``, clk, SS               291.7 to 327.4 ps, mean 305.9, skew 35.7,
                                             port registers 9.1 ps
``make clock-report``, clk, TT               230.8 to 255.3 ps, mean 240.5, skew 24.5
``make clock-report``, clk, FF               197.9 to 216.9 ps, mean 206.0, skew 19.0
``make clock-report``, pclk, SS / TT / FF    mean 315.1 / 229.4 / 179.5 ps, skew 1.4 / 1.4 /
                                             1.3 ps
``make check-floorplan``                     0 misses (outline, macros, pins against 1.0's
                                             table, chains)
============================================ ===============================================

The worst setup path now runs from the replicator's layer register into an
address unit's index (+80.1 ps at SS), beside the combine rows' pixel flags
into the tile store's draining flags (+83.1 ps). The input FIFO's select
now has +111.1 ps from its read pointer, by the flow's timer at SS on the
same database (which reads the replicator path at +72.9 ps). The setup gain
is a placement result: the RTL of those paths is unchanged.

The layout holds 3,234 more placed cells than the second run's, nearly all
of them hold buffers. After routing, functional hold stood at +2.5 ps, under
the ECO's margin of 5 ps, so the ECO's functional pass ran this time: its
hold repair found 2 endpoints under zero, the worst a scan input of an
eviction queue slot, and put in 2,212 buffers to bring hold to +6.7 ps. The
hold repair after the clock tree put in 7,608 buffers against 6,842. The
macros' clock pins now hang on 16 gates in place of 8, each with its own
drive buffer, and the clock tree came out different. Why the routed hold
margin fell from +5.7 to +2.5 ps was not traced further. Utilization rose
from 62.0% to 62.6%, still under release 1.0's 64.2%.

Release run
-----------

Release mode allows nothing open, so no release run was made after the
first two closure runs, whose power goal was open. After the third, the
release run of commit 5e48217 is recorded in ``runs/release_1_1.rst``.
