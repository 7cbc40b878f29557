Mangabey-ROP plan
=================

Mangabey-ROP is one of the four render-output slices of a headset GPU. It
takes shaded 2x2 quads from the shader export stage, writes each quad into
every layer of a layered render target (two eye views and up to six more
layers), combines partial writes into 128-bit lines and 4x4-pixel tiles, and
sends the tiles to its L2 slice over a 256-bit credit link with byte enables.
The block is one flat level, ``mangabey_rop``, built in ASAP7 on the
yield-approved cell list, with 61,837 standard cells and 24 SRAM macros in
release 1.2's netlist (see Cell count). One layout is sold at 1.06 GHz
(943 ps), the specification's grade, and at 1.2 GHz (833 ps), and is closed
at 833 ps. The port-level behaviour is given in the interface
specification (Mangabey-ROP interface), which this plan does not repeat.

Data flow
---------

A quad passes through these units in order.

=================== ======================= ====== ==============================================================
Unit                Module                  Copies Work
=================== ======================= ====== ==============================================================
Input stage         rop_quad_in             1      Two-entry skid buffer, so quad_ready comes from a flop
Replicator          rop_replicator          1      Issues the mask's layers in ascending order, two a cycle
Address unit        rop_addr_unit           2      Base, pitch and swizzle of the layer; line, bank and slot
Crossbar            rop_xbar                1      2x8, lane and bank registers, one credit counter per bank FIFO
Bank                rop_bank                8      Input FIFO, combine rows, eviction queue, tile store, drain
Combine rows        rop_combine             8      ROWS rows of one 128-bit line with four pixel valid bits
Tile store          rop_tile_store          8      32 slots of 4x4 pixels and the read-modify-write pipeline
Link                rop_link                1      Round-robin drain tree, credit counter, L2 output register
Flush control       rop_flush_ctl           1      Flush sequencing and status
Registers           rop_regs                1      Layer registers and the core half of the APB crossing
APB slave           rop_apb                 1      APB3 on pclk, four-phase handshake to rop_regs
=================== ======================= ====== ==============================================================

SRAMs, clock gates and synchronizers sit behind wrappers: rop_sram_line
(fakeram7_128x64), rop_sram_tag (fakeram_32x46), rop_clock_gate (the kit's
ICG cell), rop_sync and rop_reset_sync. Every bank holds two line macros and
one tag macro, 24 macros in all.

A quad with k layers takes ceil(k/2) cycles in the replicator, so the stereo
case (mask 0x03) runs at one quad a cycle. The two copies issued in one cycle
form one entry of the lane queue and one lane register, and the lane register
sends both copies in the same cycle, once both of their banks hold a credit.
The two lanes therefore never stall apart: no copy passes a copy of an earlier
quad, and each bank receives at most one request a cycle without an arbiter.
The copies of one quad always go to different banks, because the layer enters
the bank hash. Every stage stalls through a
registered ready or a credit, so no stall signal crosses more than one stage
in a cycle.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is derived from the synthesized netlist with ROWS = 2 and six
eviction queue entries: 12,015 um2 of standard cells and 6,323 um2 of macros
over 53% give 34,602 um2 of core. At 3:2 and on the ASAP7 site and row grid
that is 4,216 sites by 562 rows. Release 1.1 keeps this outline with fewer
cells, so its utilization is lower.

========================= ======================= =============
Item                      Width x height (um)     Area (um2)
========================= ======================= =============
Core                      227.664 x 151.74        34,545
Die                       229.824 x 153.36        35,246
========================= ======================= =============

The die adds 1.08 um at the sides and 0.81 um at the top and bottom.

Cell count
~~~~~~~~~~

Release 1.2's netlist, synthesized at 833 ps by its closure run (run
record "Release 1.2 closure run"), holds 61,837 standard cells, 29,559 of
them registers, and the 24 macros. Release 1.1's, synthesized at 943 ps,
held 61,338 cells, and release 1.0's 72,989 cells and 29,415 registers. The
first estimate was about 50,000 instances. The count is the measurement and
replaces that estimate.

The count by unit comes from a synthesis of the same RTL at 833 ps that
keeps every module (``make synth-units``), which comes to 64,330 cells, 4.0%
more than the flat netlist. Bank figures are the sum of the eight banks, and the
release 1.0 column is the same count of its frozen RTL.

===================== ========= ========== ========= ====================================
Unit                  Cells     Registers  1.0       Content
===================== ========= ========== ========= ====================================
Tile stores           15,280    7,088      15,424    pipeline t+1 to t+4, beat buffer,
                                                     slot flags
Eviction queues       14,144    8,192      23,328    6 entries of 169 bits a bank
Combine rows          7,448     2,784      5,480     2 rows of a line and address
Banks, other          6,312     24         6,112     bank registers and gates
Input FIFOs           6,016     5,632      11,376    4 entries of 174 bits a bank
Link                  4,411     1,638      4,628     drain tree, output register
Crossbar              4,109     2,759      4,120     lane queue and registers, credits
Registers             2,005     741        2,059     layer registers, APB core half
Address units (2)     1,839     222        1,817
Input stage           355       335        353
APB slave             221       85         207
Replicator            113       43         108
Flush control         39        10         39
Reset synchronizers   18        6          18
Top level             2,020                2,043
Total                 64,330    29,559     77,112
===================== ========= ========== ========= ====================================

The queues write their entries in place (see Queue storage), so a stored bit
is a flop alone, and the select sits in front of the eviction queue's head
and behind the input FIFO's slots. Together they fell from 34,704 to 20,160
cells, and they gained 144 pointer registers. The FIFO's head select feeds
the combine decision directly, and the count run maps the two across the
module border, so part of that select is counted in the combine rows, which
grew by 1,968 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen with this outline. It changes only where a failing test or
a finding gives the reason, which the run records state, and the block is
then rebuilt from synthesis inside the same outline. A change asked for as an
ECO is instead a script on the frozen database with its own sign-off
configuration. Two changes were made under the freeze for release 1.0: the
flush request's edge detector (DR13) and the tile store's issue rule (DR16).
Release 1.1 rewrote the queue storage (see Queue storage) to recover the
area and power of the shifting entries, with the port behaviour unchanged,
and keeps the outline, macro positions, pins and clock entry of 1.0.
Release 1.2 changes no RTL. It implements the same design at 833 ps for the
1.2 GHz grade, with M8 supply straps at half their former pitch, in the same
outline and with the same pins. Release 1.5 changes the flush control alone,
so that status_busy rises in the cycle after an acceptance or a flush start,
and is rebuilt from synthesis in the same outline.

Logic budgets
~~~~~~~~~~~~~

At SS (0.63 V, 100 C) a cycle loses 30 ps to uncertainty, about 100 ps to
the scan flop's clock-to-output, about 40 ps to setup, up to 23 ps to derate
on the unshared clock path and up to 80 ps to skew, 273 ps in all. The 5%
derate then stretches what is left, which gives these budgets per endpoint
at the two grades. The layout is closed at 833 ps, so the 1.2 GHz column
binds, and every budget there is about 105 ps (110 ps over 1.05) short of
the 943 ps one. Port budgets stay in picoseconds at both grades, because the
blocks on the far side keep their own delays.

=================================== =========== =========== =====================================
Path                                943 ps (ps) 833 ps (ps) Where it ends
=================================== =========== =========== =====================================
Flop to flop                        640         530         any register
Flop to clock-gate enable           615         505         the combine decision, pixel gates
Macro output to flop                520         410         tag compare and line capture at t+2
Quad input to flop                  about 460   about 350   after 380 ps of input delay, registered first
Flop to L2 output                   about 480   about 370   the L2 output register drives the pins
=================================== =========== =========== =====================================

Flop to flop is (943 - 273) / 1.05 = 638 ps and (833 - 273) / 1.05 =
533 ps. A clock-gate enable needs about 25 ps more setup than a flop, and a
macro output spends its clock-to-output of about 240 ps in place of the
flop's 100 ps, less the flop's setup that the macro output path keeps.

The SRAM views are typical only, so they carry a 10% derate, and their
218 ps clock-to-output becomes about 240 ps. The tag compare at t+2 works on
the raw macro output. Figures that rest on these views are estimates.

Queues and credits
~~~~~~~~~~~~~~~~~~

=========================== ====== ==================================================================
Item                        Size   Derivation
=========================== ====== ==================================================================
Bank input FIFO             4      Credit loop of about four cycles (lane register, bank register,
                                   FIFO write, pop, credit return), so four entries sustain one
                                   request a cycle, and a tile's four quads fit without a stall
Eviction queue              6      A tile's four quads can evict four rows in four cycles while the
                                   pipeline takes one eviction every two cycles, and an entry stays
                                   until it passes t+2. The tile-aligned workload of releases 1.0
                                   to 1.4 gave 892, 904, 915 and 931 quads per 1,000 cycles at
                                   depths 4, 5, 6 and 8, before the issue rule of DR16
L2 credits                  16     Round trip of about 12 cycles (output register, 8 cycles in the
                                   L2 slice, credit input register, counter, tree) under 16
Beat buffer per bank        2      One tile, two beats
=========================== ====== ==================================================================

Queue storage
~~~~~~~~~~~~~

The bank input FIFO (DEPTH 4, 174 bits) and the eviction queue (DEPTH 6,
169 bits) are one module, rop_fifo. Entries are slots written in place at a
one-hot write pointer, and each slot has its own clock gate, which opens only
on that slot's write. Nothing shifts on a pop.

================ ======== ============================================================
Queue            Head     Storage
================ ======== ============================================================
Eviction queue   register A head register and five slots. The slot at the one-hot read
                          pointer, or push data when no slot is held, loads the head
                          through its own clock gate when the head is empty or popped
Input FIFO       select   Four slots. head_data is the slot at the one-hot read
                          pointer, through an AND-OR select
================ ======== ============================================================

A pop therefore clocks the occupancy and the pointers, and in the eviction
queue the head, and a push clocks one slot, or the eviction queue's head when
it is empty. When no slot is held after an edge, both pointers return to slot
0, so a lightly loaded queue keeps writing one slot, whose data then changes
as little as the shifting queue's head did, and pointers left by a scan
shift clear once the queue drains.

The port behaviour is that of release 1.0, whose entries shifted toward the
head on a pop. With n entries held (0 to DEPTH) at a rising edge:

============== =============================================================
Signal         Rule
============== =============================================================
head_valid     Registered, high exactly when n is at least 1
full           Registered, high exactly when n equals DEPTH
pop            Removes the head when n is at least 1, and is ignored at n = 0
push           Is accepted when n is under DEPTH, or at n = DEPTH together
               with a pop; otherwise the entry is dropped
head_data      The oldest entry while head_valid is high. An entry pushed into
               an empty queue is at the head one cycle later. While head_valid
               is low, head_data has no meaning
rst_n          Sampled at a rising edge (synchronous, active low): n becomes 0
               and the pointers return to slot 0. Entry data is not reset
test_en        Opens every clock gate of the module (scan shift)
============== =============================================================

n changes by the accepted push less the effective pop. The producers never
push into a full queue without a pop (credits in front of the input FIFO, the
full flag in front of the eviction queue), so no entry is ever dropped in the
block. With a head register, head_data while head_valid is low holds the last
value loaded into the head, as in 1.0: the last entry that left it, or push
data sampled in a reset cycle, and unknown after power-up until the first
load. The select form shows the slot at the read pointer, which is unknown
after power-up until all four slots have been written. The combine rows load
a free row's line and slot from the FIFO's head data in reset cycles and on a
flush eviction, but a free row is masked by its busy flag and never chosen,
so the value reaches no port. The port trace of every bench run against
release 1.0's queue showed the ports equal before release 1.1.

The choice of head follows from the paths of release 1.0. In a timing session
at SS on its final database, the worst path of the block (+42.4 ps) ran from a
bit of the eviction queue's head through the tile store's issue decision to a
slot flag, so a read select of six entries in front of that decision would
have cost more than the margin. That queue keeps a registered head, whose
next value is selected by registers (pointers and occupancy), and push data
passes through one select of six inputs, where it passed through a two-input
select before. The paths into the heads had the room for it: +133 to +141 ps
for push data and +114 ps for the head's clock-gate enable. The worst path
from the input FIFO's head (+92.5 ps) ran through the combine decision into
the victim order bits, which left room for a select of four slots, and a
plain select of four slots maps to fewer cells than the select in front of a
head register, which also takes push data. In the first layout of this form
the FIFO's read pointer, through the buffers of its fanout of 174 and the
select, gave the worst path in the flow's timer (+25.6 ps at SS). Copies of
the pointer for groups of bits cost 0.5 mW without a better sign-off slack,
and release 1.1 has none (run record "Queue storage written in place"). In
release 1.1's second closure run that path was still the worst of the block,
at +36.2 ps at SS in sign-off against release 1.0's +50.0 ps. In its release
run it has +111.1 ps by the flow's timer, and the block's worst path lies
elsewhere (+80.1 ps in sign-off), but the margin of this path follows the
placement. A head register in the FIFO would fix it for about 1,200 cells,
which the cell goal of 62,000 does not leave, so the select stays.

Throughput
~~~~~~~~~~

A stereo quad is eight pixels, 32 bytes, which is one beat. The link carries
one beat a cycle, so it bounds the sustained rate at one quad a cycle into two
layers. Each bank sees on average a quarter of the requests, so at most a
quarter of an eviction a cycle. A bank takes one merged eviction every two
cycles and 0.345 full-line evictions a cycle while its tiles drain (see Tile
store), which leaves the link as the only limit while triangle edges follow
tile edges. There partial edge tiles still cost whole beats, and the bench's
workload with its vertices on the tile grid (plusarg shift=0) gives 933 quads
per 1,000 cycles.

Triangles off the tile grid break that derivation. A tile that two triangles
share waits half covered in its slot, and when a later tile of the same slot
arrives first, the line that finds it waits at the head of its bank's
eviction queue while the old tile drains. The drain waits for its first beat
to leave on the link before it reads the second pair of lines, so the queue
is held for 14.2 cycles a conflict on average (1.5 to start the drain, 3.5
behind another slot's drain, 4.6 for its own first beat and 4.6 to read),
and the crossbar stalls the quads behind it. On the bench's workload of
triangles with vertices moved by up to 12 pixels (Mangabey-ROP interface,
section Throughput) the banks meet 3,352 such conflicts, and the block gives
826 quads per 1,000 cycles (``make bench`` and ``make workload-stalls`` on
release 1.5's RTL). The link carries 1.03 beats a quad there and is not the
limit. The target of 0.9 is not met on that workload.

Write combining
---------------

The combine rows follow the pixel write-combining buffer of Zhang et al.,
"Pixel write combining buffer technology for pixel cache low thrash of GPU"
(Microelectronics & Computer, 2019), section 3: a row holds one line with a
valid bit per pixel, a new address that misses with every row busy evicts the
row with the most valid pixels, and the lower address wins a tie. Here a line
is one quad (16 bytes), so a row has four valid bits.

Each cycle a bank takes one request from its input FIFO and compares its line
address with every valid row. A hit writes the covered pixels into that row,
so a later quad overwrites an earlier one. A miss takes the lowest free row.
A miss with every row busy evicts the fullest row to the tile store, and the
request takes that row. Decision and update complete in the same cycle,
because a bank accepts requests back to back. To fit the cycle, the victim
order is kept in registered pairwise bits that are rewritten with each row
update, so the decision itself needs only the hit compare and a one-hot
select. When the eviction queue is full the request waits at the FIFO head.
Each row's data registers are written through one clock gate per pixel,
whose enable includes the bank's enable. Pixels that a row never covered hold
stale data, and the merge never takes them.

ROWS sets the rows per bank, within 2 to 6. The first synthesis gave 64,531
cells with two rows and 74,485 with four, about 5,000 cells a row for the
block, so no allowed value reaches the planned 50,000 instances. ROWS is 2,
the nearest. The tile-aligned workload of releases 1.0 to 1.4 did not depend
on it (892, 894 and 887 quads per 1,000 cycles at 2, 3 and 4 rows, with the
four-entry eviction queue), because in tile order nearly every request is a
new line.

Tile store
----------

Each slot has a 46-bit entry in the tag macro: valid, the 29-bit tag T[33:5]
and 16 coverage bits. Line data sits in the two line macros side by side (64
bits each), at address slot x 4 + quad index. A valid flag and a draining
flag per slot are kept in flops, and the pipeline reads the valid flop, so
clearing a drained slot costs no macro write.

An eviction writes its merged line within five cycles when nothing contends:

====== ======================================================================================
Cycle  Step
====== ======================================================================================
t      Eviction decided in the combine rows, victim registered
t+1    Tag read issued, and line read issued if the evicted line has an invalid pixel
t+2    Tag compared on the raw macro output after bypass; completion, conflict and draining
       decided; draining flag set; stored line registered
t+3    Line merged by pixel valid bits (stored pixels where the evicted line has none); new
       coverage formed
t+4    Line and entry written
====== ======================================================================================

Each macro has one port, so a cycle can read or write it, not both. With
reads at t+1 and writes at t+4, evictions two cycles apart never meet on a
port, so a bank sustains one merged eviction every two cycles. Writes go
first, then drain reads, then new eviction reads, each macro on its own: an
eviction issues when every macro that it reads is free. A read that follows
a write in flight to the same slot or line takes the pending value by
bypass.

The tag macro and the line pair each have their own clock gate, which opens
only on that macro's chip enable. The macro views charge clock energy on
every edge, with the chip enable high or low, and a single gate for the
three would clock the line macros on each full line's tag read and the tag
macro on the drain's last three reads. In the bench runs that is 19% of all
macro edges, and on the stereo workload 8.6 mW (run record "Macro clocks").

Full lines run slower, because they complete tiles and every completed tile
drains. The drain's first read takes the tag macro and so an issue slot. Its
other three reads take only the line macros, and a full line, which reads
only the tag, issues beside them. Four full-line evictions and their drain
therefore need at least five issue slots of two cycles, 400 evictions per
1,000 cycles. The merge run's full-tile phase measures 345 per 1,000 cycles
(closure run), because the drain's reads give way to writes and its second
pair of reads waits for the beat register.

On a tag hit the line is merged. On a miss into an empty slot the slot is
allocated. On a miss into a slot that holds another tile, the old tile drains
first and the eviction is replayed from t+1. The draining flag is set at the
end of t+2, and an eviction that finds its slot draining at t+2 returns to
t+1 and waits until the drain has read all four lines. The drain starts after
the completing line is written, reads the four lines into the bank's beat
buffer as two beats, and clears the valid flop.

Evictions of a bank keep their order through replays. An eviction leaves the
eviction queue only when it is accepted at t+2. One that finds its slot
draining, or held by another tile, stays at the queue's head and is issued
again at t+1 when the slot allows, and no younger eviction of the bank is
issued in the meantime. Only one eviction is between t+1 and t+2 at a time,
so a replay never meets a younger eviction in the pipeline, and two evictions
of one line reach the tile store in the order in which the rows gave them up.
The bank pipeline model replays from the head of its queue in the same way.

Link and flush
--------------

The link takes beats from the eight banks round robin, one beat a cycle,
through a two-level tree along the middle channel to the output register at
the south edge. Each beat takes one of 16 credits. Order per byte of one
address holds because a tile address lives in one bank and each bank drains
in order.

A rising flush request blocks the input stage. Once the front end is empty,
every bank evicts all its rows, and once its eviction pipeline is empty it
drains every valid slot. When every bank is idle and the link has sent its
last beat, flush_done pulses for one cycle. status_busy is registered from
the idle flags and the flush state, which see a new quad or flush one edge
late, so its next value also takes the acceptance and a flush start decided
at that edge.

Configuration
-------------

The registers (rop_regs) live in the clk domain and are reset by rst_n. An
APB access crosses by a four-phase request and acknowledge through two-flop
synchronizers, with address, write data and direction held stable while the
request is up, and read data held the same way on the return. The core half
of the handshake is reset by presetn synchronized into clk, never by rst_n,
and answers every request, with an error while the clk domain is in reset.
The pclk half therefore needs no view of rst_n.

Clocks, resets and modes
------------------------

======= ====== =========== ============ =========================================
Clock   Port   Func period Shift period Drives
======= ====== =========== ============ =========================================
clk     clk    0.943 ns    10 ns        every unit but the APB slave
pclk    pclk   5.0 ns      10 ns        rop_apb
======= ====== =========== ============ =========================================

The 1.2 GHz grade runs clk at 0.833 ns. The APB clock and the shift clocks
keep their periods at both grades. Uncertainty is 30 ps for setup and 10 ps
for hold on every clock in every mode. rst_n and presetn are asynchronous at the pins. Each enters its domain
through a two-flop reset synchronizer and then acts synchronously. test_mode
bypasses the synchronizers.

===== ======= ========= ==================================================
Mode  scan_en test_mode Note
===== ======= ========= ==================================================
func  0       0         both clocks at full rate
shift 1       1         both clocks at 100 MHz, clock gates open through SE
===== ======= ========= ==================================================

Every register of the clk domain sits behind exactly one level of clock gate,
so the tree balances one kind of branch. Pixel gates carry the row and bank
enables. Other bank registers have the bank gate. Front-end, crossbar, link
and register-file registers have gates enabled by their stage's valid or
write strobe, and registers that must see every edge (synchronizers,
counters) sit behind an always-enabled gate of the same cell. Every gate
that clocks registers with a reset has the domain's synchronized reset in its
enable (the combine rows, the bank FIFOs, the slot flags, the layer, counter
and hold registers), or is always enabled, so a reset reaches an idle bank or
an unwritten register: the synchronized reset is low for at least one cycle,
and the gate passes the edge at which the register samples it. Registers without
a reset (pixel data, payloads, pipeline data, the rows' pairwise order bits)
are written whenever the valid flag that guards them is set, and read only
under it. The macro clock pins are taken off the
tree before clock tree synthesis and hung on the register tree after it.

The root buffer stands at the northeast corner and a trunk on M6 and M7
reaches the core centre, with a balanced tree below it. Clock buffers,
inverters and gates are LVT or SLVT. The clock insertion budget is 350 ps at
SS, TT and FF, against an estimate of about 280 ps at SS with one gate level
and LVT clock cells, and skew is held to 80 ps. Every port register's clock
arrives within 40 ps of the mean.

Every flop is a scan flop with a synchronous reset. Chains are stitched by
location after global placement, each within one clock domain, with at most
1,000 flops. Chains 0 to 30 hold the clk registers and chain 31 the pclk
registers. No chain ends on a synchronizer's first stage.

Library and layers
------------------

The approved list is asap7sc7p5t in its R, L and SL flavours, less every cell
named xp33 and the AOI and OAI gates with three terms of two or more inputs
(AOI222, AOI322, AOI332, AOI333, OAI222, OAI322, OAI332, OAI333).
CKINVDCx5p33 and ICGx5p33DC are x5p33 drives and stay. The SRAM-Vt flavour is
not on the list. The build derives the reduced Liberty and LEF from the
installed kit, and synthesis, buffering, clock tree, hold repair and filler
use only those. SLVT is at most 35% of instances, fill, tap and decap cells
not counted.

Signals route on M1 to M7. M8 and M9 carry power, and the block's supply pins
are M9 straps. The clock trunk runs on M6 and M7 under a double-width,
double-spacing rule.

Floorplan
---------

The die is a 3:2 landscape rectangle at 53% starting utilization (standard
cells and macros over the core). The front end (input stage, replicator,
address units, lane registers, registers and APB slave) fills a strip along
the west edge, centred on the quad pins. The banks form a 4 x 2 array east of
it, banks 0 to 3 in the north row and 4 to 7 in the south row, with column =
bank mod 4 from west to east. Each bank's three macros stand at the die edge
of its row, the two line macros stacked with the tag macro beside them, pins
facing the bank's logic. The horizontal middle channel carries the crossbar
outward and the drain tree back, and the link register sits at the south
edge below the tree's root. The APB, flush, status, reset and test pins sit
on the north edge above the front end. The clock pin is at the east end of
the north edge, beside bank 3's macros.

Spare cells
~~~~~~~~~~~

From release 1.4 the floorplan holds spare cells in islands, so that a
change of function or of the ID revision needs new metal only. An island
is about 3 x 0.8 um in three rows and holds the commonest type of each
small function, two scan flops and, in the banks and the register region, a
clock gate. The sites stand on a lattice of two columns in each bank column
and one in the front end strip, at five levels from the south edge to the
north, with one more in the slot under each tag macro. That lattice leaves
no point of the free core more than 27 um from an island, inside the 30 um
target for the wire from a changed cell to its spare. Its 45 islands hold 797
cells, about 1.1% of the placed cells. The ID revision field is driven by
eight tie cells, each fixed beside a spare tie of the opposite value. The
integration notes give the island table and the rules of a metal-only
change.

Risks
-----

================================================ ================================================================
Risk                                             Plan
================================================ ================================================================
Combine decision in one cycle with the banned    Pairwise victim bits precomputed; compare, select and update
complex gates                                    only, judged against 615 ps; placed timing checked first there
Clock from the northeast corner, 350 ps to       One gate level everywhere, macros on the register tree, LVT or
every register and 24 macros, 80 ps skew         SLVT clock cells, trunk on M6 and M7 to the core centre
About 175 bits fanned to eight banks             Lane register at the source and bank register at the destination
Link at up to 100% on full quads                 Round-robin tree with no bubbles, 16 credits against a round
                                                 trip of about 12 cycles
Direct-mapped slots and single-port macros       Tiles in raster order touch spread slots; a conflict drains the
                                                 old tile and replays; one merged eviction every two
                                                 cycles, 345 full-line evictions per 1,000 cycles
================================================ ================================================================
