Release 1.0 and release 1.1 compared
=====================================

Release 1.0's figures come from its release run (commit 3ebbf83,
``runs/release_1_0.rst``), and release 1.1's from its release run (commit
5e48217, ``runs/release_1_1.rst``). Both are whole ``make signoff
RELEASE=1`` runs from a fresh clone. Cells by unit come from ``make
synth-units`` on each release's RTL, and IR drop per rail from the sign-off
command's ``ir/VDD.log`` and ``ir/VSS.log``.

Cells by unit
-------------

===================== =============== =============== =========== ===========
Unit                  Cells, 1.0      Cells, 1.1      Registers,  Registers,
                                                      1.0         1.1
===================== =============== =============== =========== ===========
Eviction queues       23,328          14,128          8,112       8,192
Input FIFOs           11,376          6,048           5,568       5,632
Tile stores           15,424          15,176          7,088       7,088
Combine rows          5,480           7,464           2,784       2,784
Banks, other          6,112           6,472           24          24
Link                  4,628           4,443           1,638       1,638
Crossbar              4,120           4,113           2,759       2,759
Registers             2,059           2,008           741         741
Address units (2)     1,817           1,770           222         222
Input stage           353             355             335         335
APB slave             207             221             85          85
Replicator            108             115             43          43
Flush control         39              39              10          10
Reset synchronizers   18              18              6           6
Top level             2,043           2,019
Total, count by unit  77,112          64,389          29,415      29,559
Flat netlist          72,989          61,338          29,415      29,559
===================== =============== =============== =========== ===========

The queues fell from 34,704 to 20,176 cells in the count by unit and gained
144 pointer registers. Part of the input FIFO's select is mapped with the
combine decision across the module border and counted in the combine rows.
The tile stores hold one more clock gate each for their macros.

Layout, power and timing
------------------------

==================================== ================= =================
Figure                               Release 1.0       Release 1.1
==================================== ================= =================
Synthesized cells                    72,989            61,338
Placed cells (no fill or tap)        92,690            81,765
Cell area                            15,716 um2        15,169 um2
Utilization after routing            64.2%             62.6%
Power, block                         86.4 mW           77.9 mW
Power, macros                        67.4 mW           58.9 mW
Power, logic                         19.0 mW           19.0 mW
Power, clock                         5.35 mW           5.45 mW
Setup slack, func, SS / FF           +50.0 / +261.6    +80.1 / +267.5
Hold slack, func, SS / FF            +25.8 / +8.2      +21.8 / +6.3
Setup slack, shift, SS / FF          +5,115 / +5,538   +5,282 / +5,611
Hold slack, shift, SS / FF           +25.8 / +8.2      +21.8 / +6.3
Clock insertion, mean at SS          274 ps            288 ps
Clock skew                           33.3 ps           27.4 ps
IR drop, VDD                         2.67% (18.7 mV)   2.39% (16.8 mV)
IR drop, VSS                         1.99% (13.9 mV)   1.75% (12.2 mV)
DRC windows, violations              74, 0             74, 0
DRC stock markers                    109,065           113,327
Stereo workload, quads per kcycle    934               934
Merged evictions per kcycle          504               504
Full-tile evictions per kcycle       345               345
==================================== ================= =================

Slack is in ps. The DRC row is the draw of each run: the command checks
74 of the die's 368 windows with its default seed, and finds markers only in
the rules that stock blocks break too. Further draws on each database are in
``runs/drc_seeds.rst``.

Logic power is the block's less the macros'. Setup and hold are the worst
of each mode and corner in sign-off's slack check; the insertion delay is
sign-off's mean clock arrival at the registers at SS, and the skew its clock
skew. The three bench figures are the same, because every port behaves as in
1.0.

The block's power fell by 8.5 mW, all of it in the macros. Release 1.0
clocked the three macros of a tile store through one gate, and their views
charge every clock edge, so the line macros paid for each full line's tag
read and the tag macro for the drain's line reads: 19% of all macro edges
in the bench runs (``runs/macro_clocks.rst``). Their reads and writes are
the same in both releases. Logic power is unchanged. The queue registers and
clock gates burned 2.42 mW in 1.0 and about as much in 1.1, because under
the workload both forms write each entry about once
(``runs/queue_storage.rst``).

Setup at SS is +80.1 ps against 1.0's +50.0 ps. The worst path runs from
the replicator's layer register into an address unit's index register. The
input FIFO's select, worst in the second closure run, now has +111.1 ps from
its read pointer by the flow's timer at SS on the same database, which reads
the replicator path at +72.9 ps. Hold at FF is +6.3 ps against 8.2 ps.
