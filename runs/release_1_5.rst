Release 1.5
===========

Release 1.5 carries three changes on release 1.4: ``status_busy`` rises in
the cycle after an acceptance or a flush start, the testbench's stereo
workload draws triangles off the tile grid, and the ECO stage reads only
parasitics that it extracted itself. The change of RTL moves synthesis, so
the layout was built anew by the unchanged flow, not changed in metal.

Release run
-----------

The release run is one ``make signoff`` in a clean clone of commit cbd122c,
beside the lock folder, with an empty build folder and four layout threads,
58 minutes in all. The commit is release 1.5; a clone carries no tag, so
the commit names it. The release bars (``--release``) allow nothing open,
so the run used the ordinary ones. The sign-off command ended::

  SIGNOFF OPEN mangabey_rop (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN mangabey_rop_1200 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The open goals are the two pending rows: ``bench_quads_per_kcycle`` 826
(at least 900) under both grades, and ``power_mw`` 80.22 (at most 78.1)
under the 1.06 GHz configuration. The lock check found 0 of 16 locked files
missing or changed, and the record check held all 18 items of each grade
within 2% of ``runs/signoff.csv``. The target ended with "signoff: failed:
verdict(mangabey_rop) verdict(mangabey_rop_1200)", because it requires
SIGNOFF PASS; every project check of the target passed. The report lines
are kept in ``runs/excerpts/release_1_5.txt``.

``5_final.def`` of the release run equals the release candidate run's byte
for byte (MD5 d9ea135320e9e1f6ac3029a1b6cafc7b), so every figure below,
which comes from the candidate run and the checks on its database, is the
release's. The two GDS files have the same records and differ only in
their library and structure header records (BGNLIB and BGNSTR), which
carry the time of writing.

Release candidate run
---------------------

One ``make signoff`` in a clean clone of commit 2b229de, beside the lock
folder, with an empty build folder and four layout threads. It rebuilt every
stage from the approved libraries to GDS with the layout closed at 833 ps,
ran the whole sign-off command once under each grade's configuration and
ran the project's own checks. The flow took 4 minutes and the whole run 55.
Release 1.5's later commits change documents, records and
``signoff/pending`` alone, none of which the build reads.

The sign-off command ended::

  SIGNOFF FAIL mangabey_rop (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL mangabey_rop_1200 (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

and the target with "signoff: failed: sign-off(mangabey_rop)
verdict(mangabey_rop) sign-off(mangabey_rop_1200)
verdict(mangabey_rop_1200)"; every project check passed. The misses were:

=============================== ============= ============== ================================
Item                            Figure        Bar            What followed
=============================== ============= ============== ================================
goals, bench_quads_per_kcycle   826           at least 900   pending row, run record Stereo
                                                             workload off the tile grid
goals, power_mw (1.06 GHz)      80.22 mW      at most 78.1   pending row, cause below
record, bench_quads_per_kcycle  826           934 recorded   record renewed
record, power_mw                80.22, 90.742 77.79, 86.97   record renewed
record, setup_slack_ns          0.13276       0.10152        record renewed (1.06 GHz; the
                                                             1.2 GHz figure was within 2%)
=============================== ============= ============== ================================

The record was renewed on this run's database with ``signoff run
signoff/NAME.toml --only bench,size,placement,routing,slack,power,
constrained,exceptions --record`` under each grade. With the two pending
rows and the renewed record, every failing item of both grades is on the
pending list.

Power
~~~~~

The power goal of 78.1 mW at 1.06 GHz was set in release 1.3 from release
1.2's figure on the earlier workload, whose triangles had their edges on
the tile grid. To separate the workload from the layout, release 1.4's
database (a clean rebuild of commit 0b3c57d, ``5_final.def`` MD5
39b9d700...) was run through ``signoff run signoff/mangabey_rop.toml --only
power,bench`` with the new workload. Release 1.4's RTL raises
``status_busy`` a cycle late and fails the new busy check, which stops a
bench run after ten errors, so that bench copy kept release 1.4's busy
tolerance of three and two cycles and changed nothing else.

================================= ============= ============= ========== =======
Database, workload                Power (mW)    Macros (mW)   Clock (mW) Quads
                                                                         per
                                                                         1,000
================================= ============= ============= ========== =======
Release 1.4, earlier workload     77.79         58.95         5.48       934
Release 1.4, new workload         79.87         60.59         5.55       826
Release 1.5, new workload         80.22         60.59         5.93       826
================================= ============= ============= ========== =======

The new workload adds 2.1 mW on the same database, 1.6 mW of it in the
macros: its partial tiles need line reads for the merge and drain twice.
Release 1.5's layout adds 0.35 mW, in its clock tree. No change was made
for the goal, which stays open with this cause.

Results
-------

==================================== =========================== ========================== ================
Figure                               1.06 GHz (943 ps)           1.2 GHz (833 ps)           Limit
==================================== =========================== ========================== ================
Setup slack, func, SS / TT / FF      +132.8 / +216.8 / +268.7 ps +31.3 / +131.2 / +167.4 ps >= 0
Hold slack, func, SS / TT / FF       +33.4 / +19.5 / +10.3 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Setup slack, shift, SS / TT / FF     5,137 / 5,430 / 5,569 ps    same                       >= 0
Hold slack, shift, SS / TT / FF      +33.4 / +19.5 / +10.3 ps    same                       >= 0; +6.3 ps
                                                                                            at FF (goal)
Clock latency (mean arrival, SS)     280 ps clk, 273 ps pclk     same                       350 ps
Clock skew                           24.9 ps                     same                       80 ps
Port registers from the mean         14.6 ps                     same                       47 and 41.65 ps
Clock slew at the registers, TT      31.9 ps                     same                       60 ps
Static IR drop, VDD / VSS            1.59% / 1.63%               1.78% / 1.84%              3%; 2.67% /
                                                                                            1.99% at 1.2 GHz
Power, workload at TT                80.2 mW (60.6 macros)       90.7 mW (68.4 macros)      78.1 mW (goal,
                                                                                            1.06 GHz), open
Synthesized cells                    61,715                      same                       62,000 (goal)
Placed cells, cell area              69,664, 14,446.5 um2        same                       reported
Mutants caught, all and control      100% and 100%               same                       85%, 70%
Lines and branches covered           100% and 100%               same                       90%
Stereo workload                      826 quads per 1,000         same                       900, open
                                     cycles
Full-tile evictions, one bank        345 per 1,000               same                       320 (bench)
                                     cycles
Die area                             35,246 um2                  same                       35,245-35,246
DRC markers, router markers          0 and 0                     same                       0
==================================== =========================== ========================== ================

Project checks of the same run:

============================================ ===============================================
Check                                        Result
============================================ ===============================================
``make ir-share`` (1.2 GHz report)           pass VDD: 1.7843 % (at most 2.67) pass VSS: 1.8401 % (at most 1.99)
``make check-cells`` (delivered netlist)     SLVT 2.72% of 69,664 cells, 0 off the list
``make checks`` four-state reset             reset_x: PASS
``make checks`` scan shift                   32 of 32 chains flush in 1079 shifts
``make checks`` chains, final and tree stage 29,559 of 29,559 flops on 32 chains, 90 spare
                                             flops on none, PASS on both netlists
``make checks`` spares                       805 spares, 45 islands, largest distance
                                             26.0 um, revision pairs 0.162 um, none moved,
                                             resized or connected: PASS check_spares
``make checks`` revision                     check_revision: PASS
``make hold-buffers``                        1,386 hold buffers, at most 4,000
``make check-chains-fault``,                 check-chains-fault: PASS; hold-buffers-fault:
``make hold-buffers-fault``                  PASS, on copies with a port buffer made an HB
                                             cell
``make check-spares-fault``,                 check-spares-fault: PASS; check-revision-fault:
``make check-revision-fault``,               PASS; unclocked-fault: PASS, each on its bad
``make check-unclocked-fault``               inputs
``make check-eco-parasitics-fault``          parasitics-fault: PASS, a file of an earlier
                                             run, a changed file and a missing file each
                                             stopped the step
``make spare-power``                         805 spares, 187.25 nW at TT, 98.444 um2
``make clock-report``, clk, SS / TT / FF     mean 299.8 / 235.5 / 201.9 ps, skew 65.4 /
                                             52.0 / 45.5 ps; macros 39.9 / 31.3 / 26.9 ps
                                             ahead of the register mean
``make check-floorplan``                     PASS check_floorplan: 0 misses
============================================ ===============================================

``make handoff`` and ``make handoff-check`` ran on the same database: both
grades' SDC files each read alone within 1 ps of the committed constraints
on every gated figure, and 645 of 645 pins equal to release 1.0's table.

The ECO stage's log on this database::

  before: setup 22.4 ps, hold 7.1 ps, 7 endpoints under the margins, slew, load and fanout violations 0
  after: setup 22.4 ps, hold 11.5 ps, 0 endpoints under the margins, slew, load and fanout violations 0
  leakage recovery: 1482 SLVT cells on LVT, 0 taken back, 1471 clock cells kept, setup 22.4 ps, hold 11.5 ps
  shift before: hold 11.2 ps, 1 endpoints under the margins
  eco_shift_hold round 1: setup 5124.4 ps, hold 11.5 ps, 0 endpoints under the margins

Its shift-mode step read the parasitics that the functional step extracted
after its reroute, in the same session.

Not run in the candidate run: DRC beyond the command's 74 windows, and CI,
which runs its own steps from a clean checkout. Nine more DRC draws on the
candidate's database found no violation (run record DRC on more windows),
and a dry run of CI (``.ci/run`` with an empty home folder) on a clean
clone of cbd122c passed its 24 steps in 348 s.
