Protocol and pipeline models
============================

The write-combining protocol and the bank's eviction pipeline are checked
with two Murphi models in ``model/``, run by rumur. ``rop_protocol.m`` treats
one bank as units that pass messages. ``rop_bank_pipeline.m`` follows the same
bank cycle by cycle, from the combine rows through the eviction pipeline to
the link. Both are explored exhaustively at the smallest size at which
requests collide, and both check ownership, data, order and deadlock.
``make model`` runs them outside CI, and ``make model-faults`` shows that each
one fails when a rule from before the design review is put back.

Every counterexample is kept as a directed case in ``tests/cases/model_*.txt``.

Case format
-----------

A case file is read line by line. Lines starting with ``#`` are comments.

=========================================== ===================================================================
Line                                        Meaning
=========================================== ===================================================================
``layer L base B pitch P swizzle S``        Register setting, applied before the first quad
``C quad X Y M V K``                        Offer a quad at cycle C: quad_x X, quad_y Y, layer mask M (hex), coverage V (pixel 3 to pixel 0, binary), colour seed K
``C flush``                                 Raise flush_req at cycle C, or after flush_done of a flush in progress, and hold it until flush_done
``C credit``                                Return one credit at cycle C
=========================================== ===================================================================

Every byte of a pixel's colour holds the seed K. Cycles count from the first
line and give the model's spacing between quads. In protocol cases C is only
the order of the steps. A case without ``credit`` lines returns credits as the
testbench normally does. Every case ends with a flush, after which the L2
image is compared with the reference model.

Both model tiles are mapped to tiles of layer 0 that meet in bank 0, slot 0 at
a pitch of 64 tiles: model tile 0 is tile (0, 0) and model tile 1 is tile
(4, 2). Model line q is quad q of the tile. Model pixel 0 is pixel 0, and model
pixel 1 stands for pixels 1 to 3, so a model line is full exactly when the
quad is full.

Model sizes
-----------

================================ ================== ===================
Quantity                         Protocol model     Pipeline model
================================ ================== ===================
Banks                            1                  1
Combine rows                     2                  2
Slots                            1                  1
Tiles, both in the one slot      2                  2
Lines per tile                   2                  2
Pixels per line                  2                  2
Coverage patterns offered        01, 10, 11         01, 11
Quads per flush                  at most 4          at most 4
Colours                          2, alternating     quad sequence number
Credits                          2                  2
Input FIFO                       2 messages         1 request
Eviction queue                   2 messages         3 entries
Beat buffer                      2 beats            2 beats
================================ ================== ===================

A model tile drains as two beats of one line each, as a real tile drains as
two beats of two lines. Coverage 10 is left out of the pipeline model because
it mirrors 01 and would double the state space. The quad limit per flush keeps
the state space finite without cutting a flush short. At ``flush_done`` the
model clears its memory image and colour history, which is safe because the
image then equals the last colours.

Properties
----------

Each copy of a pixel carries its colour and enough history to tell the newest
copy from an older one. The protocol model keeps a newest flag per copy. The
pipeline model uses the sequence number of the writing quad as the colour, so
a larger colour is a newer one.

============== ====================================================================================================
Property       Check
============== ====================================================================================================
Ownership      Every covered pixel has exactly one newest copy, in the input FIFO, a row, the eviction queue or pipeline, the slot, the beat buffer or L2 memory. An uncovered pixel has none.
Data           At ``flush_done`` memory holds the last colour of every covered pixel. A beat never enables an uncovered pixel or carries stale data.
Order          A beat never replaces a newer colour in memory with an older one.
Deadlock       From every reachable state a state without a flush in progress can be reached, given that L2 returns credits. Rumur also reports a state with no enabled rule.
Messages       In the protocol model a message that the receiving unit does not expect in its state fires an error rule.
DR9            In the pipeline model an eviction that never waited writes its line exactly four cycles after the cycle of its decision.
Credits        Credits held, credits owed by L2 and credits on the wire add up to the limit.
============== ====================================================================================================

DR1 and DR2 are covered by the ownership and data checks. A merge that takes
an unwritten row register writes stale data over a stored newest pixel, and a
drain that reads a line before an overdraw is written leaves the overdraw with
no owner once the valid flop clears.

Protocol model
--------------

The host sends quad and flush messages to the bank input FIFO. The combine
rows take a quad by hit, by the lowest free row, or by evicting the fullest
row (the lower line address on a tie) into the eviction queue. On a flush the
rows are evicted one at a time and the flush follows the last eviction. The
tile store merges or allocates at the queue head. An eviction for another tile
starts the drain of the slot and waits at the head until the slot is empty. A
completed tile drains at once. The flush, when it reaches the tile store,
drains a held slot and then follows the last beat into the beat buffer. The
link sends a beat for each credit, writes L2 memory in the same step, and
sends ``flush_done`` when the flush reaches it.

Bank pipeline model
-------------------

One rule is one clock cycle. Its parameters are the input of that cycle (no
request, one of eight quads, or a flush) and whether L2 returns a credit. The
next state is computed from the state at the start of the cycle, so a flop
written in a cycle is seen in the next one. The eviction pipeline follows the
plan's table:

======= ===========================================================================================================
Cycle   Model
======= ===========================================================================================================
t       Victim chosen and written to the eviction queue
t+1     Tag read, and line read if the evicted line has an invalid pixel, issued when every macro it needs is free
t+2     Tag compare after bypass from t+3 and t+4. Draining replays, another tile sets draining and replays, otherwise merge or allocate. Completion sets draining
t+3     Merge by pixel valid bits, stored pixels only where the stored coverage has them
t+4     Line and entry written, valid flop set
======= ===========================================================================================================

Each macro port serves writes first, then drain reads, then eviction reads.
The tag macro and the line macros are separate ports.

Results
-------

================================ ============ ============== ========== ==========
Run                              States       Rules fired    Time       Result
================================ ============ ============== ========== ==========
rop_protocol                     2,218,044    5,902,656      76 s       no error
rop_bank_pipeline                2,499,488    6,905,053      167 s      no error
================================ ============ ============== ========== ==========

Both runs use four threads. Times vary with the load on the machine, and the
state counts are exact. A run past 300 s fails ``make model``.

Decisions
---------

The plan is silent on the following points, and the models take these
choices. The RTL must follow them or show an equivalent.

1. The flush travels behind the data, through the input FIFO, the eviction
   queue and the beat buffer, so each unit sees it after everything accepted
   before it. The slot drains for a flush start only when the eviction queue
   and every pipeline stage are empty.
2. An eviction that meets another tile in its slot waits until that tile has
   drained, at the queue head in the protocol model and by replay in the
   pipeline model.
3. A drain does not put a line with no covered pixel into the beat buffer.
4. A credit returned while the counter holds every credit is an error.
5. The input FIFO is one entry deep in the pipeline model, refilled in the
   cycle in which its head is taken. Its depth changes throughput, not the
   order of events at a bank.
6. The eviction queue keeps an entry until it passes t+2, so a replay returns
   it to the queue head without needing free space. The combine rows may evict
   only while the queue and the t+2 entry together hold fewer than the queue
   depth.
7. A replay at t+2 also cancels the t+1 issue of the same cycle. Otherwise a
   younger eviction to the same line can pass the replayed one and later be
   overwritten by it.
8. The t+2 bypass takes the entry and the line from the eviction at t+3 (its
   new coverage and its merge output) before the one at t+4 (its write
   register). The t+3 source is needed for evictions one cycle apart.
9. The valid flop is set with the entry write at t+4, and the t+2 compare
   treats a write pending at t+3 or t+4 as a valid entry.
10. An eviction issues its t+1 reads only in a cycle in which every macro that
    it reads is free.
11. One drain runs at a time. Its first read takes the tag macro (for the
    coverage) and line 0, and later reads take the line macros. It reads only
    while the beat buffer has room. A completion drain issues its first read
    in the cycle after the completing write, and a drain for a conflict waits
    until no write to the slot is pending at t+3 or t+4.
12. The macros have no write mask, so the t+4 write also writes the pixels
    that the merged line lacks. Their coverage bits stay clear.
13. On a flush the rows are evicted one per cycle, in victim order, once the
    input FIFO is empty.

Counterexamples
---------------

================================= ============ ========================================= ============================================================================================================================================
Case                              Model        Failure                                   Fix or requirement
================================= ============ ========================================= ============================================================================================================================================
``model_flush_order.txt``         protocol     eviction reached a flushing tile store    Flush drains slots only after the eviction queue and pipeline are empty (DR2, decision 1)
``model_dr2_overdraw.txt``        pipeline     overdraw pixels lost their owner          Draining flag set at the end of t+2, and an eviction that finds it replays (DR2)
``model_dr1_stale_merge.txt``     pipeline     stored pixel replaced by a row register   Line read at t+1 whenever the evicted line has an invalid pixel, merge takes stored pixels there (DR1)
``model_alloc_after_drain.txt``   pipeline     drained pixel had a second owner          Valid flop set with the entry at t+4, pending writes count as valid at t+2 (decision 9)
================================= ============ ========================================= ============================================================================================================================================

The first three come from ``make model-faults``, each of which puts back one
rule from before the review in a copy of a model under ``build/``:

================= ============================================== ========================================
Fault             Change                                         First failure
================= ============================================== ========================================
flush_order       flush reaches the tile store at once           unexpected message at the tile store
dr2_overdraw      draining flag set by the completing write      one owner per covered pixel
dr1_stale_merge   stored line read only when it is partial too   one owner per covered pixel
================= ============================================== ========================================

In ``dr2_overdraw`` tile 0 is completed by the eviction of quad 1 while a
partial overdraw of quad 0 sits in a row. The flush evicts the overdraw right
behind the completing eviction. It passes its t+2 check before the draining
flag is set, the drain reads the old quad 0, and the overdraw is written into
a slot whose valid flop the drain then clears. In ``dr1_stale_merge`` a full
quad 0 is stored and the flush evicts a partial overdraw of it. Without the
line read, the merge takes the unwritten row registers for pixels 1 to 3.

``model_alloc_after_drain.txt`` comes from the first run of the pipeline
model, in which the valid flop was set at the end of t+2 on an allocation.
Tile 0 drained for a conflict, and tile 1 allocated the slot. For the next two
cycles the raw entry held tile 0's tag and coverage with the valid flop set,
so the drained data looked live again. Every eviction reads the entry through
the bypass in that window, but any other reader of the raw entry would see a
false hit. The cases were generated by ``make model-cases`` from the fault
logs, except this one, which was written from the trace.

What the models leave out
-------------------------

The models hold one bank with one slot, so the link's round robin over eight
banks, the slot index function and the crossbar are not modelled. The
replicator, the address units, layer masks, the APB registers and both resets
are left out. The victim order is computed from the rows directly, not from
the registered pairwise bits. Throughput, clock gating and the ``flush_done``
delay are not checked. Sequences of more than four quads between flushes, the
coverage pattern 10 in the pipeline model, more than two rows and lines of
four pixels are not explored. The DR9 check counts cycles in a pipeline whose
stages never stall, so it confirms the timing of the table rather than an
independent implementation.
