Runs
====

One row per layout run that decided something. Timing is at SS in the
functional mode from the flow's own timer unless the notes say sign-off.
Each run's record is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Notes
   * - route_joints.rst
     - Four eviction queue entries, first run of the chain through make
     - Detailed routing
     - +47.2
     - 0
     - +4.7
     - 0
     - 8
     - 13,070 (placement)
     - Clock pin moved onto its track; the markers lay between the line macros of each pair
   * - final_first.rst
     - Six entries, first finished database
     - Final
     - +52.7
     - 0
     - +20.5
     - 0
     - 0
     - 15,626
     - Hold at FF +8.1 ps; sign-off failed slew (4 pins), 56 ports without a buffer and shift hold (-252.6 ps)
   * - final_first.rst
     - Six entries, sign-off fixes
     - Final
     - +19.7
     - 0
     - +17.1
     - 0
     - 0
     - 15,598
     - Hold at FF +1.6 ps; sign-off slack and slew passed, 32 scan outputs without a buffer
   * - final_first.rst
     - Six entries, scan_out buffers
     - Final
     - +49.1
     - 0
     - +16.6
     - 0
     - 0
     - 15,676
     - Hold at FF +6.9 ps; not yet through sign-off
   * - eco_slew.rst
     - Six entries, scan_en tree at placement and ECO slew repair with the scan case analysis lifted
     - Final
     - +14.5
     - 0
     - +16.9
     - 0
     - 0
     - 15,655
     - Sign-off slew 244.2 ps worst (was 31 pins over 320 ps), setup +22.7 ps, hold +6.1 ps
   * - signoff_second.rst
     - Flush request edge detector reset armed, rebuilt from synthesis with the same scripts
     - Final, whole sign-off
     - +86.7
     - 0
     - +7.0
     - 0
     - 0
     - 15,818 (sign-off)
     - SIGNOFF PASS; sign-off setup +91.3 ps, hold +5.3 ps (shift, FF), IR 2.80%, 90.1 mW
   * - tile_store_issue.rst
     - Full line issues beside the drain's line reads; trial rebuild of the change
     - Final, slack and electrical
     - +42.4
     - 0
     - +7.8
     - 0
     - 0
     - 15,716 (sign-off)
     - Full-tile evictions 278 -> 345 per 1,000 cycles, workload 915 -> 934; sign-off setup +50.0 ps, hold +8.2 ps
   * - signoff_closure.rst
     - Closure run: make signoff RECORD=1 in a fresh clone of commit 51dfbe9
     - Final, whole sign-off and project checks
     - +42.4
     - 0
     - +7.8
     - 0
     - 0
     - 15,716 (sign-off)
     - SIGNOFF PASS; setup +50.0 ps, hold +8.2 ps (FF), IR 2.67%, 86.4 mW, SLVT 4.08%
   * - drc_seeds.rst
     - DRC with seeds 1 to 4 on the closure run's database
     - Final, drc only
     -
     -
     -
     -
     - 0
     -
     - 74 windows a draw, 224 of 368 over five draws; stock markers only
   * - release_1_0.rst
     - Release run: make signoff RELEASE=1 in a clean clone of commit 3ebbf83 (release 1.0)
     - Final, whole sign-off under the release bars and project checks
     - +42.4
     - 0
     - +7.8
     - 0
     - 0
     - 15,716 (sign-off)
     - SIGNOFF PASS (29 passed, lock and record compared); the closure run's database figure for figure
   * - queue_storage.rst
     - Release 1.1, build 1: queues written in place, input FIFO read through a select
     - Final, then sign-off slack and power
     - +25.6
     - 0
     - +5.4
     - 0
     - 0
     -
     - Sign-off setup +44.0 ps, 85.97 mW; the FIFO's read pointer on the worst path of the flow's timer
   * - queue_storage.rst
     - Release 1.1, build 2: read pointer copies
     - Final, then sign-off slack and power
     - +23.2
     - 0
     - +7.7
     - 0
     - 0
     -
     - Sign-off setup +31.9 ps, 86.50 mW, rst_n without a port buffer; copies removed, port buffers mended in the flow
   * - queue_storage.rst
     - Release 1.1, builds 4 and 6: synthesis with a power weight
     - Final, then sign-off slack and power
     - +76.5
     - 0
     - +6.0
     - 0
     - 0
     -
     - Sign-off setup +89.5 ps, 86.08 mW, but 11 inferred clock gates, 8 of them a second gate level; weight removed
   * - signoff_1_1_closure.rst
     - Release 1.1 first closure run: make signoff RECORD=1 in a fresh clone of commit b0eee19
     - Final, whole sign-off and project checks
     - +25.0
     - 0
     - +5.7
     - 0
     - 0
     - 14,935 (sign-off)
     - SIGNOFF OPEN (power goal); shift hold at FF +0.045 ps in sign-off, so the ECO now repairs shift-mode hold
   * - signoff_1_1_closure.rst
     - Release 1.1 second closure run: make signoff RECORD=1 in a fresh clone of commit ce72819
     - Final, whole sign-off and project checks
     - +25.0
     - 0
     - +5.7
     - 0
     - 0
     - 14,944 (sign-off)
     - SIGNOFF OPEN, 27 passed, power goal open (86.6 mW); setup +36.2 ps, hold +5.3 ps (FF) in sign-off; writes runs/signoff.csv
   * - drc_seeds.rst
     - DRC with seeds 1 to 4 on release 1.1's closure database
     - Final, drc only
     -
     -
     -
     -
     - 0
     -
     - 74 windows a draw, 222 of 368 over five draws; stock markers only
   * - macro_clocks.rst
     - Release 1.1, tag macro and line pair on gates of their own, whole flow on a trial build
     - Final, then sign-off power, slack and electrical
     - +72.9
     - 0
     - +6.7
     - 0
     -
     -
     - Sign-off 77.9 mW (86.6), macros 58.9 mW (67.5), setup +80.1 ps, hold +6.3 ps (FF)
   * - signoff_1_1_closure.rst
     - Release 1.1 third closure run: make signoff RECORD=1 in a fresh clone of commit 42e254e, macros on gates of their own
     - Final, whole sign-off and project checks
     - +72.9
     - 0
     - +6.7
     - 0
     - 0
     - 15,169 (sign-off)
     - SIGNOFF PASS, 28 passed; 77.9 mW; setup +80.1 ps, hold +6.3 ps (FF) in sign-off; writes runs/signoff.csv
   * - release_1_1.rst
     - Release run: make signoff RELEASE=1 in a clean clone of commit 5e48217 (release 1.1)
     - Final, whole sign-off under the release bars and project checks
     - +72.9
     - 0
     - +6.7
     - 0
     - 0
     - 15,169 (sign-off)
     - SIGNOFF PASS (29 passed, lock and record compared); the third closure run's database, byte for byte
   * - drc_seeds.rst
     - DRC with seeds 1 to 4 on release 1.1's database (macro clock gates)
     - Final, drc only
     -
     -
     -
     -
     - 0
     -
     - 74 windows a draw, 220 of 368 over five draws; stock markers only
   * - speed_grade_start.rst
     - Release 1.1's database timed at 833 ps with sign-off SPEF, one corner a session, failing endpoints by path class
     - Final, timing only
     - -29.9
     - -295.6
     - +6.3
     -
     -
     -
     - 26 setup endpoints in three classes at SS (replicator into address units, combine rows into tile store flags, address add); 943 ps gives +80.08 ps against sign-off's +80.07
   * - hold_buffers.rst
     - Hold buffers by endpoint class and hold at FF on the second 1.1 closure run's and release 1.1's databases
     - Timing only
     -
     -
     -
     -
     -
     -
     - Routed hold at FF +5.74 and +2.53 ps, the latter on two scan chain heads fed from their ports; sign-off's parasitics read the pclk-to-clk crossing 4.7 to 9.5 ps tighter
   * - handoff_grades.rst
     - Views of both speed grades from release 1.1's database, each grade's SDC read alone at its period
     - Final, views only
     - +72.9
     -
     - +6.7
     -
     -
     -
     - One Liberty set for both grades (the SS model at 833 ps differs in the clk minimum period by 0.12 fs); 1.2 GHz setup -37.1 ps with the flow's SPEF
   * - power_grid_1200.rst
     - M8 straps every 5.4 um for each net, rebuilt from synthesis at 833 ps (seed 2); power and IR sign-off at both grades
     - Final, power, IR and grid sign-off
     - +45.8
     - 0
     - +5.2
     - 0
     - 0
     -
     - Static drop at 833 ps 1.72% VDD and 1.78% VSS at 88.12 mW (release 1.1's database: 2.68% and 1.95%); routing as a run without the change
   * - speed_grade_trials.rst
     - Trial A: the flow at 833 ps with release 1.1's settings (seed 2)
     - Final, sign-off slack
     - +22.7 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     -
     - The three failing classes of the start table close at 833 ps by the flow's repairs; the ECO added 2,231 hold buffers for two endpoints under its margin
   * - speed_grade_trials.rst
     - Trial E: trial A's routed database through an ECO that buffers a few hold endpoints by hand
     - Final, sign-off slack
     - +33.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     -
     - 2 hold buffers and 12 rerouted nets in place of 2,231 and 10,592
   * - speed_grade_trials.rst
     - Trials S1 and S3: placement seeds 1 and 3
     - Final, sign-off slack (S1)
     - +51.3 (S1, sign-off); +36.7 (S3)
     - 0
     - +7.0 (S1, sign-off); +1.1 (S3, routed)
     - 0
     - 0
     -
     - Every seed closes 833 ps; seed 1 has the shortest wire (515 mm against 540 and 523) and replaces seed 2
   * - speed_grade_trials.rst
     - Trial C1: seed 1, the new ECO and M8 straps every 5.4 um
     - Final, sign-off slack, power and IR at both grades
     - +49.3 (sign-off, 833 ps)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     -
     - 87.3 mW and 1.72% / 1.78% at 1.2 GHz, 78.1 mW and 1.54% / 1.59% at 1.06 GHz; went to the closure run
   * - signoff_1_2_closure.rst
     - Closure run of release 1.2 (commit f4c3d1b): ``make signoff RECORD=1``, both grades
     - Sign-off, both configurations
     - +132.8 and +49.3 (sign-off, 943 and 833 ps)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 14,981
     - SIGNOFF PASS under both configurations and every project check; 78.1 and 87.3 mW, drop 1.54% / 1.59% and 1.72% / 1.78%
   * - release_1_2_compare.rst
     - Release 1.1 against release 1.2: cells, SLVT, timing per mode and corner, clocks, power and drop at both grades, hold buffers by class
     - Comparison of records
     -
     -
     -
     -
     -
     -
     - 1.2 at 833 ps +49.3 ps where 1.1 had -29.9; drop at 1.2 GHz 1.72% / 1.78% against 2.68% / 1.95%; 11,908 hold buffers against 14,543
   * - release_1_2.rst
     - Release run of release 1.2 (commit f09b79b): ``make signoff RELEASE=1``, both grades
     - Sign-off, both configurations, release bars
     - +132.8 and +49.3 (sign-off, 943 and 833 ps)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 14,981
     - SIGNOFF PASS, 29 passed, under both configurations; database equal to the closure run's byte for byte; every project check and ``make handoff-check`` passed
   * - drc_seeds.rst
     - DRC seeds 1 to 4 on release 1.2's database
     - DRC only
     -
     -
     -
     -
     - 0
     -
     - 74 windows and 0 violations each; five draws cover 227 of 368 windows
   * - hold_repair_start.rst
     - Hold buffers of release 1.2's final database by rule, stage and class, and its scan links by clock relation at FF
     - Timing only
     -
     -
     - +5.7
     -
     -
     -
     - 12,582 buffers under the extended count against 11,908 by name; 9,883 of the 9,885 scan buffers on links between flops under different clock gates, none on links within a leaf net or a gate
   * - hold_repair_trials.rst
     - T3: chains restitched by the clock tree, confined repair at class margins
     - Final
     - +22.6 (flow); +27.2 (sign-off, 833 ps)
     - 0
     - +13.5 (flow); +12.6 (sign-off)
     - 0
     -
     -
     - 2,366 hold buffers under the extended count; the router still padded 323 and 754 buffers for 5 and 167 endpoints under the margin
   * - hold_repair_trials.rst
     - T8: the router's confining option, ECO rounds, macro offset 35 ps with pads ahead of the drive buffers
     - Final
     - +28.3 (flow); +35.8 (sign-off, 833 ps)
     - 0
     - +11.1 (flow); +10.2 (sign-off)
     - 0
     -
     -
     - 908 hold buffers; clock report skew 61.0 ps at SS with the macros 40.5 ps ahead; seeds 2 and 3 of T6's flow gave 2,077 and 1,897
   * - hold_repair_trials.rst
     - Closure run of commit c874d01 (T8's flow): ``make signoff RECORD=1``, both grades
     - Sign-off, both configurations
     - +131.3 and +35.8 (sign-off, 943 and 833 ps)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - 14,308
     - SIGNOFF PASS under the 1.2 GHz configuration; SIGNOFF FAIL under the 1.06 GHz one on the power goal alone (78.179 mW against 78.1); every project check passed
   * - hold_repair_trials.rst
     - T10 to T12: power (leakage recovery, gates beside their taps, placement buffers as in 1.2 with the restitch by sibling groups)
     - Final, sign-off power and record checks
     - +111.2 and +47.4 (sign-off, T12)
     - 0
     - +10.8 (sign-off, T12)
     - 0
     -
     - 14,281
     - Power 78.148, 78.130 and 77.894 mW; T12's flow is release 1.3's; its placement, routing and slack figures renewed ``runs/signoff.csv``
   * - hold_repair_cause.rst
     - Release 1.1's routed database: the router's hold repair under its own and confining settings; release 1.2's final database timed with the flow's and sign-off's parasitics
     - Timing only
     -
     -
     - +2.5 (1.1, flow)
     -
     -
     -
     - 2,211 of the ECO's 2,212 buffers fed only endpoints that met the 5 ps margin; the confining option put in 1; flow-to-sign-off hold difference by class up to -7.1 ps (crossing)
   * - release_1_4_trials.rst
     - A to D: spare islands and the revision wrapper, place seeds 1 and 2, HB cells allowed or barred at placement
     - Final, sign-off power and 833 ps slack
     - +32.9, +40.3, +41.1, +35.5 (sign-off, 833 ps)
     - 0
     - +9.2, +10.7, +9.6, +9.3 (sign-off)
     - 0
     -
     -
     - Power 77.888, 77.790, 78.155 and 78.115 mW; hold buffers 2,673, 2,762, 1,944 and 1,230; B (seed 1, HB barred) is release 1.4's flow
   * - release_1_4_trials.rst
     - Trial B's placement, clock tree stage alone: macro gates raised one more tap while their macros were late
     - Clock tree
     -
     -
     -
     -
     -
     -
     - Macros 35.0 ps ahead (23.9 before), but the stage's skew rose from 172/183 to 200/217 ps and its hold repair put in 4,373 buffers against 2,110; dropped
   * - release_1_4_trials.rst
     - Clean rebuild of commit c035ce2 and record runs of both grades (``--only placement,routing,slack,power,size,constrained,exceptions --record``)
     - Final, sign-off groups
     - +101.5 and +40.3 (sign-off, 943 and 833 ps)
     - 0
     - +10.7 (sign-off)
     - 0
     -
     - 14,544
     - Database equal to trial B's byte for byte (5_final.def MD5 39b9d700...); power 77.79 and 86.97 mW; figures renewed ``runs/signoff.csv``
   * - release_1_4.rst
     - Release runs of commits 5a7e967 and 0b3c57d: ``make signoff RELEASE=1`` in clean clones
     - Sign-off, both configurations
     - +101.5 and +40.3 (sign-off, 943 and 833 ps)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 14,544
     - SIGNOFF PASS under both configurations in both runs; the first failed hold-buffers-fault alone (no placement HB buffer to rename), the second passed every project check; database equal to trial B's byte for byte
   * - release_1_5.rst
     - Release candidate run of commit 2b229de: ``make signoff`` in a clean clone, then record runs of both grades
     - Sign-off, both configurations
     - +132.8 and +31.3 (sign-off, 943 and 833 ps)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 14,447
     - Failed on goals (throughput 826, power 80.22 mW at 1.06 GHz) and on the record; power and throughput made pending rows, record renewed; 1,386 hold buffers
   * - release_1_5.rst
     - Release 1.4's database (clean rebuild of 0b3c57d) under the new workload, ``--only power,bench``
     - Sign-off power
     -
     -
     -
     -
     -
     - 14,544
     - 79.87 mW against 77.79 on the earlier workload, so the workload adds 2.1 mW
   * - release_1_5.rst
     - Release run of commit cbd122c: ``make signoff`` in a clean clone
     - Sign-off, both configurations
     - +132.8 and +31.3 (sign-off, 943 and 833 ps)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 14,447
     - SIGNOFF OPEN under both configurations (goals: throughput 826, power 80.22 mW at 1.06 GHz, both pending); record 18 of 18; every project check passed; final DEF equal to the candidate's byte for byte
