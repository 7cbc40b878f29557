Macro clocks (release 1.1)
==========================

After the queue rewrite, release 1.1's second closure run of commit ce72819
measured 86.6 mW on the stereo workload at TT against the release goal of
84.5 mW. The queues were not the place to find it (Queue storage record),
so the power table of that run (``power/instances.tsv``) was read by cell
kind. The macros took 67.5 mW: 25.6 mW is the fixed figure that the
configuration adds for each macro, and 41.9 mW comes from their Liberty
views. Those views charge 1.345 pJ on each edge of the macro clock pin,
whatever ``ce_in`` holds. Logic took 19.1 mW, of which the scan flops drew
8.9 mW and buffers 6.0 mW.

Cause
-----

One gate in each tile store clocked the tag macro and both line macros on
``tag_ce | line_ce``. A full line reads only the tag macro, and the drain's
last three reads take only the line macros, so in those cycles the other
macros were clocked with ``ce_in`` low. Their accesses were not needed, but
their clock energy was paid. The gate-level activity of that run shows the
macro clock pulsing in 27.7% of cycles at every macro of a bank, with the
tag and line chip enables toggling at different rates.

Fix
---

The tile store now has two gates, one opening on ``tag_ce`` for the tag
macro and one on ``line_ce`` for the line pair. A macro does nothing on an
edge with ``ce_in`` low, so no read data, memory content or port changes.
``make macro-clocks`` binds a counter into both macro models and runs every
bench run of the design: all pass, and each of the 263,520 macro edges
carries an access. With both gates opened on either enable, as the single
gate did (``make macro-clocks-fault``), the same runs give the same
263,520 accesses and 63,477 edges without one, 19% of all macro edges.

Trial
-----

A build of the changed RTL through the whole flow (8 threads), then the
sign-off command with ``--only power,slack,electrical``:

================================= ================ ================
Figure                            Second closure   Trial
================================= ================ ================
Synthesized cells                 61,446           61,362
Power, block (mW)                 86.6             77.9
Power, macros (mW)                67.5             58.9
Power, logic (mW)                 19.1             19.0
Power, clock network (mW)         5.65             5.45
Setup, func SS (ps)               +36.2            +80.1
Hold, func FF (ps)                +5.3             +6.3
Flow's setup and hold after ECO   +25.0 and +5.7   +72.9 and +6.7
================================= ================ ================

The saving is in the macros alone, and it rests on the typical-only macro
views, whose clock energy does not depend on the chip enable. The logic
power is unchanged from release 1.0's 19.0 mW, so the release goal is met
by the block figure that it names, not by the 10% cut in logic power from
which it was derived. Electrical checks passed. The trial's setup slack is
a placement result, not a property of the change: the enables of the two
gates are each a part of the former enable.
