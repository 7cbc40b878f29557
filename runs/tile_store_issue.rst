Tile store issue rule
=====================

The plan gave each bank one eviction every two cycles, full or merged, and
the bench measured merged evictions only. A full-tile phase was added to the
merge run: 256 whole tiles of full lines, all in bank 0, in address order so
that each tile reaches the tile store whole and drains as two beats, with a
tile of the same slot after every eighth so that an eviction also waits
behind a draining slot. The L2 model returns credits after 8 cycles, and at
most 2 of the 16 credits were in use, so the link never limited the phase.

Cause
-----

The tile store refused every eviction in a cycle in which the drain read a
line, although only the drain's first read takes the tag macro. A full line
reads only the tag macro at t+1, so it could issue beside the drain's
second to fourth reads under the plan's rule that each macro has one port.
The bank pipeline model already issued an eviction whenever the macros it
reads are free (its decision 10). Each of the drain's four reads took an
issue slot, where only the first needs one.

Fix
---

``issue`` is now held back only by the drain's tag read, and by any drain
read when the evicted line needs its stored pixels. The tag address follows
the drain only on its first read. Four full-line evictions and their drain
then need at least five issue slots of two cycles, 400 per 1,000 cycles.
The bench's bar of 320 leaves 20% of that for the drain's reads giving way to
writes, the second pair of reads waiting for the beat register, and
evictions held behind a draining slot.

Two assertions in the tile store state the plan's t+1 rule: a full line
issues without a line read unless the drain holds the line macros, and a
partial line reads its line at the eviction's address. A scratch copy with
the line read forced on for every eviction (the change of the mutant that
survived the second whole run) failed all twelve bench runs::

  %Error: rop_tile_store.sv:398: Assertion failed in
  tb_mangabey_rop.dut.g_bank[0].u_bank.u_tile_store.a_full_line_tag_only

The assertions were first written as a bench module bound into the tile
store, which the sign-off command's design check refuses (a bench may not
reach inside the design), so they stand in the RTL beside the other checks.

Results
-------

======================================= ========= ======== ===========================
Figure                                  Before    After    Source
======================================= ========= ======== ===========================
Full-tile evictions, one bank (per      278       345      bench run test=merge
1,000 cycles)
Merged evictions, one bank              504       504      bench run test=merge
Stereo workload (quads per 1,000        915       934      bench run test=workload
cycles)
Bench runs passing (Verilator and the   11 of 12  12 of 12 ``make bench``,
four-state simulator)                                      ``make bench-4state``
Synthesized cells                       72,902    72,989   synthesis
Setup / hold after the ECO (flow timer) +86.7 /   +42.4 /  trial rebuild of the change
                                        +7.0 ps   +7.8 ps
Sign-off setup / hold, slack and        +91.3 /   +50.0 /  ``--only slack,electrical``
electrical only                         +5.3 ps   +8.2 ps  on the trial rebuild
======================================= ========= ======== ===========================

The "before" bench figures are from main's RTL with the new phase, which
fails its bar there. The change moves the placement enough to cost 44 ps of
setup at SS, which stays well inside the period, and the ECO repaired 137
slew, load and fanout violations against 1 before. The trial rebuild was a
scratch copy of the change; the closure run rebuilds it from the committed
RTL.

The figure depends on the mix of the phase. With a tile of the same slot
after every fourth tile, scratch runs gave 313 after the change and 271
before; with none forced, 349. The phase has no conflict with a slot held by
another tile that is not draining; test=conflict covers those.

Line reads seen at the macros
-----------------------------

The closure run's mutant check still counted the forced line read (its
mutant 101, the line macros' read enable of bank 2's tile store stuck on) as
a survivor, because it simulates a synthesized copy of the design without
assertions. The line macro model therefore counts its reads in a package
that the bench imports, and the merge run adds a phase after a flush: in
every bank two full lines of each of six tiles at distinct slots, 80
full-line evictions that neither drain nor conflict, during which no line
macro may be read. The merged phase before it must show reads, so the count
is seen to work. The run prints::

  line macro reads: 1900 in merged evictions, 0 in 80 full-line evictions

With the assertions switched off at run time (``+verilator+noassert``), the
two scratch faults fail the new phase on its own::

  line_ce = p4_valid | drain_read | issue   160 reads (80 evictions, two macros)
  line_ce = 1'b1                            2016 reads

``signoff run --only design,bench,mutants`` with this bench caught all 30
mutants and all 20 control mutants, mutant 101 by test=merge::

  BENCH FAIL ... full lines: 252 line macro reads, where a full line reads the tag alone

The design check passed, so the count does not reach inside the design.

