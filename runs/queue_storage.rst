Queue storage written in place (release 1.1)
============================================

Release 1.0 synthesized to 72,989 cells. The eight eviction queues (6
entries of 169 bits) and eight input FIFOs (4 entries of 174 bits) took
34,704 of them in the count by unit, because their entries shifted toward the
head on a pop: every stored bit had a two-input select in front of its flop
(an OA21 and a NAND2 in the eviction queue, an OAI22 in the FIFO), and every
pop clocked every occupied entry. Release 1.1 replaces the shifting storage
so that the block keeps its outline, pins, clock entry and port behaviour
and loses that area and clocking.

Change
------

Entries are written in place at a one-hot write pointer, each slot behind
its own clock gate that opens only on its write, and nothing moves on a pop.
The choice of head came from release 1.0's paths, read in a timing session
at SS on its final database. Its worst path (+42.4 ps) started at a bit of
the eviction queue's head and ran through the tile store's issue decision,
so the eviction queue keeps a registered head, loaded from the slot at the
read pointer or from push data. The input FIFO's head path had +92.5 ps,
and that queue reads its head through a select of its four slots. With no
slot held after an edge, both pointers return to slot 0, so a lightly loaded
queue keeps writing the same slot, as the shifting queue did, and pointers
left by a scan shift clear once the queue drains. The plan's Queue storage
section gives the rules.

Cell count
----------

Each row is one synthesis of the whole block at SS. Cells leave out the 24
macros. The estimate is the synthesis tool's own worst slack, with ideal
clocks and no repair, and says little about the layout.

============================================================ ========= ==========
Synthesis                                                    Cells     Estimate
============================================================ ========= ==========
Release 1.0, shifting entries                                72,989    -328 ps
Slots in place, registered head, push data behind the select 66,021    -105 ps
Push data as one more AND-OR term of the select              62,904    -188 ps
The same, slots holding the complement of the data           62,952    -109 ps
The same, a registered one-hot select                        63,188    -124 ps
The same, both                                               63,087    -221 ps
Push data as a term, high effort                             62,589    -127 ps
Push data as a term, area goal                               62,878    -98 ps
Push data as a term, high effort and area goal               62,516    -145 ps
Push data as a term, maximum effort                          62,541    -124 ps
Input FIFO as a select of four slots                         62,043    -139 ps
Input FIFO as a select, high effort and area goal            61,340    -120 ps
The same with pointers back to slot 0 (closure runs)         61,446    -112 ps
============================================================ ========= ==========

Three kinds of attempt were made on the 62,000 goal: the form of the head
select, the effort and goal of the mapping, and the form of the FIFO's head.
Only the last one, with high effort and the area goal, met it. In every
form tried, the select of six inputs in front of the eviction queue's head
mapped to four cells a bit, where the library would allow three (two OA222
and a NAND2).

Layout trials
-------------

Each row is a complete build to the final database, with sign-off's slack and
power checks run on it (``signoff run --only slack,electrical,power``, each
with its own output folder). Power is the stereo workload at TT; 1.0 gave
86.4 mW, 67.4 mW of it in the macros.

============ =============================== ============ ======== ========== =============== ========
Build        Queues                          Synthesis    Flow     Sign-off   Hold, func FF   Power
                                                          setup    setup      and shift FF    (mW)
============ =============================== ============ ======== ========== =============== ========
1            FIFO select, no pointer copies  high, area   +25.6    +44.0      +5.2, +4.1      85.97
2            FIFO select, pointer copies     high, area   +23.2    +31.9      +7.6, +7.4      86.50
3            as 2, pointers to slot 0        high, area   +14.7    +18.9      +5.6, +5.6      86.31
4            as 2                            power 1      +81.1    +90.8      +5.0, +5.0      86.48
5            as 1                            power 1      +37.5    +43.7      +7.4, -5.9      86.12
6            as 1, pointers to slot 0        power 1      +76.5    +89.5      +4.7, +1.4      86.08
7            as 1, pointers to slot 0        power 1, no  +20.8
                                             gates
8            as 1, pointers to slot 0        high, area   +25.0    +36.2      +5.3, +0.0      86.60
9 (closure)  as 8, shift hold in the ECO     high, area   +25.0    +36.2      +5.3, +5.3      86.60
============ =============================== ============ ======== ========== =============== ========

Slack is in ps at SS for setup. "high, area" is high effort with the area
goal, "power 1" adds a power weight of 1 to it. Build 2 also failed
sign-off's port buffer rule: the repair after the clock tree had removed the
buffer behind ``rst_n``. The flow now puts a buffer back behind every input
port whose net reaches anything but one buffer, after the repairs of the
clock tree and global route stages (20 ports in build 6, among them
``rst_n``; one, ``test_mode``, in build 9). Build 5 failed hold in shift mode
at FF by 5.9 ps, on the APB write data into a layer hold register. Build 7
was not taken to sign-off.

The power weight also made synthesis turn register enables into clock gates:
build 6 had 11 more, eight of them behind the tile stores' always-enabled
gates, which is a second gate level that the plan's clock structure does not
have. Build 7 kept the weight with that gating turned off and came to
+20.8 ps in the flow's timer, where build 6 had +76.5 ps, so build 6's
margin did not come from the weight alone. The weight gave no power, so
build 8 synthesizes without it. Build 8 is the first release 1.1 closure
run. Its shift hold at FF passed by 0.045 ps, which the ECO now repairs
(run record "Release 1.1 closure run"), and build 9 is the second closure
run, the committed state. In builds 8 and 9 the worst setup path starts
at the input FIFO's read pointer again.

The pointer copies cost 0.5 mW (builds 1 and 2) and gave no better sign-off
slack, so they were removed. Pointers that return to slot 0 saved 0.19 mW
(builds 2 and 3). The power weight in synthesis left power as it was (builds
2 and 4).

Power
-----

The goal of 84.5 mW asks for 10% less logic power than release 1.0's
19.0 mW. The queues could not give it. In 1.0's power report on the stereo
workload, the registers and clock gates of the eviction queues took 1.66 mW
and those of the input FIFOs 0.76 mW, 2.42 mW together, so the goal asked
for 80% of that. Under the stereo workload the queues are mostly empty or
nearly so, and 1.0's shifting entries rarely moved: a push into an empty
queue wrote entry 0 and nothing shifted behind it. Both forms therefore
write each entry about once, and build 9's queue registers and gates still
take 2.34 mW. Build 9 takes 19.1 mW of logic power. Most of it is in
the tile store's pipeline registers, the crossbar and link data registers
and the clock tree (4.8 mW in buffers in build 9, about half of it in the
ungated trunk to the 319 clock gates), none of which the queue storage
touches. Build 9's clock tree took 0.3 mW more than 1.0's, so the block's
power rose slightly. The goal stood open in the sign-off pending list with
build 9's figure until the tile store's macros got gates of their own, which
met it in the macros (run record "Macro clocks"). Logic power stays at
release 1.0's level.

Not run
-------

The review's side-by-side and bounded formal runs were scratch harnesses
outside the repository. The per-unit power figures above come from the
instance table of each build's power check, where a combinational cell
carries no unit name, so they cover registers and clock gates only.
