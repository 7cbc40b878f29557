Layout trials at 833 ps
=======================

Release 1.1's database misses 833 ps by 29.9 ps at SS in three path classes
(``runs/speed_grade_start.rst``): the replicator into the address units, the
combine rows into the tile store flags, and the address add. None of the
three is a wire problem. Each is a chain of gates that the repair sized for
943 ps, so the first lever was to implement at 833 ps: synthesis and every
repair of the flow take the core period from ``constraints/implementation.mk``
(833 ps), with the RTL, floorplan and settings of release 1.1 otherwise
unchanged. Each trial was judged by the sign-off command's own timing
(``--only slack,electrical`` under the 1.2 GHz configuration), because the
flow's timer reads the same database a few ps apart.

Synthesis at 833 ps gave 61,837 cells (release 1.1: 61,338, goal 62,000) and
an SLVT share of 3.6%.

Placements
----------

Release 1.1's placements varied by up to 70 ps of setup between runs of the
same RTL, so the lever was judged on three placement seeds. Trials A, S1 and
S3 ran the whole flow. Trial E is trial A's routed database through the
changed ECO stage (below).

===== ====== ========== ============ ========== ============ ============= ============
Trial Seed   HPWL (mm)  Flow setup   Flow hold  Sign-off     Sign-off hold ECO hold
                        routed (ps)  routed     setup SS     FF (ps)       buffers
===== ====== ========== ============ ========== ============ ============= ============
A     2      539.8      +22.2        +0.1       +22.7        +6.7          2,231
E     2      539.8      +22.2        +0.1       +33.0        +5.2          2
S1    1      515.3      +46.5        +4.1       +51.3        +7.0          2,207
S3    3      522.8      +36.7        +1.1       not run      not run       2,203
===== ====== ========== ============ ========== ============ ============= ============

Every placement closes 833 ps. The three classes of the start table came
out between +22 and +51 ps at sign-off, sized and partly moved to SLVT by
the repair after the clock tree (SLVT share of the delivered netlist 4.97% in
trial A, 4.23% in S1). Trial A's worst path is the ``flush_req`` input into
``u_flush_ctl.request``, after its 515 ps input budget. Seed 1 gives the
shortest wire and the best setup at sign-off by 18 ps, and replaces seed 2.
Its clock checks were not run in trial S1; trial A passed them (16 of 16).

ECO hold repair
---------------

In every trial the routed hold at FF by the flow's timer fell under the
ECO's 5 ps margin on two endpoints, the heads of scan chains fed from their
``scan_in`` ports. The ECO's ``repair_timing -hold`` then inserted about
2,200 buffers, almost all on endpoints that already met the margin, and
rerouted over 10,000 nets. The ECO now gives each endpoint under the margin
one hold buffer by hand when there are at most 100 of them, and runs the
full repair only above that. On trial A's routed database (trial E) it
inserted 2 buffers and rerouted 12 nets. Setup at sign-off rose by 10.3 ps,
because the long nets were no longer rerouted, and hold at FF came out at
+5.2 ps against +6.7 ps.

Candidate
---------

Trial C1 took seed 1, the changed ECO and M8 power straps every 5.4 um in
place of 10.8 um (``runs/power_grid_1200.rst``). It ran the whole flow and
then the sign-off command's slack, electrical, power and IR checks under both
configurations (``--only``):

============================== ================ ================
Figure                         1.06 GHz (943)   1.2 GHz (833)
============================== ================ ================
Setup, func SS                 +132.8 ps        +49.3 ps
Hold, func and shift FF        +3.8 ps          +3.8 ps
Power, stereo workload at TT   78.1 mW          87.3 mW
Macro power                    58.9 mW          65.9 mW
Static drop VDD / VSS          1.54% / 1.59%    1.72% / 1.78%
============================== ================ ================

The flow's timer read +40.5 ps of routed setup and +5.7 ps of hold. The
ECO found three slew and load violations, which ``repair_design`` mended
with one buffer and one resize, and no hold endpoint under its margin.
The 1.2 GHz worst path is again the replicator's ``issue_layer`` into an
address unit's ``index``. The worst hold at FF is a line macro's address
input (``g_bank[1].u_bank.u_tile_store.u_line_lo.u_macro/addr_in[5]``),
2 ps under the flow's reading. Synthesis gave 61,837 cells. This candidate
went to the closure run.

Not run
-------

Trial S3 was not timed by the sign-off command, and no trial ran the whole
sign-off.
