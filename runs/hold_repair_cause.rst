Hold repair padding and the sign-off hold difference (releases 1.1 and 1.2)
===========================================================================

Each call of the router's hold repair in the flow adds about 2,200 buffers,
nearly all of them on endpoints that already meet the 5 ps margin. This
record traces the cause on release 1.1's routed database, tries settings
that confine the repair on the same database and on a rebuild of release
1.2 from its placement, and measures the hold difference between the
flow's extraction and sign-off's by endpoint class for the margins of
design review row H1.

Cause
-----

The ECO situation was repeated on a copy of release 1.1's ``4_route.odb``
with ``scripts/hold_repair_trial.tcl``, set up as the ECO sets up its
session (SS and FF, the stored extraction of each corner read per corner,
release 1.1's constraints with the 943 ps period). Before the repair the
worst hold was +2.53 ps at FF and +21.12 ps at SS. Two endpoints were under
5 ps, both at FF:

======================================================================= ==========
Endpoint                                                                FF slack
======================================================================= ==========
``g_bank[1].u_bank.u_evict_queue.g_slot[3].stored_data[87]$_DFF_P_/SI`` +2.53 ps
``g_bank[4].u_bank.u_tile_store.tile_coverage[7]$_DFF_P_/SI``           +4.91 ps
======================================================================= ==========

``repair_timing -hold -hold_margin 5`` then added 2,212 buffers and resized
4 cells, as the stored ECO did. The trial lists every buffer with the
endpoints that it feeds and their slack before the repair at both corners.
2,211 of the buffers feed only endpoints that met 5 ps at FF. Every
endpoint fed has at least +21.1 ps at SS, so the repair does not confuse
the corners. 2,148 buffers feed one endpoint each, 62 feed two to four, and
two feed 58 clock gate enables each through a shared driver net. By the
worst FF slack among the endpoints that each buffer feeds:

============ ======== ============================
FF slack     Buffers  Share of the FF endpoints in
before (ps)           that band that were padded
============ ======== ============================
under 5      1        1 of 2
5 to 10      465      462 of 483
10 to 11     945      947 of 964
11 to 13     493      513 of 3,409
13 to 15     291      327 of 3,814
15 to 16     17       21 of 1,783
============ ======== ============================

With the progress table of every pass printed, the margin was reached at
pass 6 with 133 buffers, and passes 7 to 10 added the other 2,079. With
``-hold_margin 0`` no endpoint fails, and the repair still added 649
buffers. Its message for that call says that endpoints which meet hold too
narrowly for coupling and variation are padded, for up to 0.6% of the cell
area, and that a margin just under zero leaves this out. The area column
of every hold repair in both releases' logs ends at +0.6% (2,212, 2,187 and
2,197 buffers). 0.6% of the 21,700 um2 of cells is 130 um2, or about 2,250
of the smallest hold buffer (HB1xp67, 0.058 um2), so the padding budget
alone sets the count of about 2,200 per call. Padded endpoints in the band
from 11 to 15 ps have on average three times the coupling capacitance on
their input net of those left alone (0.083 against 0.029 fF).

The router's hold repair therefore keeps slack in hand beyond
``-hold_margin`` by default, as an allowance for coupling and variation at
the fast corner, and spends up to 0.6% of the cell area on it whenever it
runs. The padding is independent of the margin. The repair's own option
and messages are kept in the tools notes (section Log excerpts).

Confining the repair on release 1.1's ECO
-----------------------------------------

Each setting was run on its own copy of the database. After the repair the
changed nets were routed again and the database extracted, as the ECO does.

======================================= ======== ======= ============= ========= ========= ==========
Setting                                 Buffers  Resized Buffers on    Under 5   Worst     Worst
                                                         met endpoints ps after  hold FF   setup SS
======================================= ======== ======= ============= ========= ========= ==========
Flow's call (margin 5)                  2,212    4       2,211         0         +6.70     +72.81
Padding off (repair's own option)       1        1       0             0         +5.40     +72.86
Margin carried by the hold uncertainty  6        1       5             0         +5.96     +72.86
(10 + 5 ps), repair margin -0.01 ps
======================================= ======== ======= ============= ========= ========= ==========

Both confined settings leave the two endpoints over 5 ps. In the third, a
resize made for the first endpoint moved five macro inputs from 5.4 to
8.9 ps under the raised uncertainty, and these took one buffer each. The
third setting uses only constraint commands and the repair's standard
margin, so it needs nothing of one router alone.

Release 1.2 rebuilt with the padding off
----------------------------------------

Release 1.2 was built again from its stored ``2_place.odb`` with copies of
the flow's scripts, once as they stand and once with the padding turned
off in every hold repair call. The unchanged copy reproduced every count of
the stored 1.2 logs. The routing stages ran with 2 threads, not 8.

======================================== ====================== ======================
Step                                     Flow as it stands      Padding off
======================================== ====================== ======================
Clock tree, hold repair                  7,371 (4,211 under)    4,234 (4,211 under)
Global routing, functional hold repair   2,187 (7 under)        339 (278 under)
Global routing, shift hold repair        2,197 (3 under)        5 (3 under)
Within the setup repairs                 45                     93
Worst hold at FF after detailed routing  +5.73 ps               +2.47 ps
ECO, functional                          none                   121 by the repair
ECO, functional, after                   +5.7 ps                +2.4 ps
ECO, shift, by hand                      108                    168
ECO, shift, after                        +5.7 ps, 0 under       +5.0 ps, 5 under
Setup at SS after the ECO                +40.5 ps               +39.3 ps
Hold buffers in all                      11,908                 4,960
======================================== ====================== ======================

The count in brackets is of the endpoints under the margin when the call
began. With the padding off the flow ends under its margin. The padding has
been covering the change from estimated to routed wires. Of the endpoints
within 15 ps at FF in the rebuilt 1.2, routed slack minus the slack
estimated after global routing has a mean of +0.21 ps, a 5th percentile of
-2.14 ps and a 1st of -3.80 ps, and the worst are scan inputs (-24.2 ps)
and macro inputs (-22.1 ps). 114 endpoints fell under 5 ps at detailed
routing that had been estimated at 5.2 to 25.5 ps.

Flow-to-sign-off hold difference by endpoint class
--------------------------------------------------

Release 1.2's ``5_final.odb`` was timed at FF in the functional and the
shift mode with ``scripts/hold_paths.tcl``, once with the flow's extraction
(``5_final_FF.spef``) and once with sign-off's (``parasitics/FF.spef`` of
the 1.2 GHz grade), core period 833 ps (``make hold-difference``). The
difference is sign-off's slack minus the flow's, per endpoint and mode. An
endpoint counts once in each mode, and the crossing class holds the pclk
to clk paths of the shift mode. The margin is 6.3 ps plus the largest
tightening, rounded up to 0.5 ps.

==================== ========= ========= ========== ======= ===============================================================
Class                Under 30  Most      Mean (ps)  Margin  Worst endpoint with sign-off's parasitics (flow,
                     ps        negative                     sign-off, ps)
                               (ps)
==================== ========= ========= ========== ======= ===============================================================
Macro input          2,066     -4.09     -1.92      10.5    ``g_bank[1]...u_line_lo.u_macro/addr_in[5]``, func (+5.73, +3.80)
Scan SI              57,148    -5.02     -0.72      11.5    ``g_bank[3]...g_slot[3].stored_data[125]/SI``, func (+5.75, +5.25)
Crossing pclk to clk 297       -7.13     -4.99      13.5    ``u_regs.g_layer[4].hold_q[4]/D``, shift (+20.12, +14.31)
Clock gate enable    0 (571)   -4.16     -1.76      10.5    ``u_quad_in.u_skid.g_entry[0].u_gate.u_icg/ENA``, func (+49.68, +48.26)
Other register D     17,738    -3.47     -1.08      10.0    ``u_quad_in.u_skid.g_entry[0].data[68]/D``, func (+6.10, +5.08)
Output port          0 (752)   -6.48     -2.55      13.0    ``status_busy``, func (+48.16, +47.09)
==================== ========= ========= ========== ======= ===============================================================

No clock gate enable and no output port is within 30 ps, so these two rows
are taken over all their endpoints within 150 ps (the count in brackets).
35 endpoints appeared in one session's list alone and were not compared.

Sign-off's own FF reports of both modes give the same worst endpoint
(``u_line_lo.u_macro/addr_in[5]``, +3.78 ps against +3.80 ps here). Over
the 38,491 functional endpoints within 30 ps, sign-off's reported slack
minus this timer's on sign-off's parasitics has a mean of +0.03 ps and runs
from -0.14 to +11.44 ps. 557 endpoints differ by more than 0.5 ps, among
them the ``u_quad_in.u_skid`` registers. Sign-off reads the kit's
libraries, and the flow's timer the approved ones.

Recommendation
--------------

Every hold repair should be confined to the endpoints under their margin.
The margin can be carried by the hold uncertainty for the length of the
call, with the repair's margin just under zero, so that the flow keeps to
standard commands::

  set_clock_uncertainty -hold [expr {10 + $hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.01
  set_clock_uncertainty -hold 10 [all_clocks]

The margins of H1 by class are 10.5 ps for macro inputs and clock gate
enables, 11.5 ps for scan inputs, 13.5 ps for the crossing from pclk to
clk, 10.0 ps for other register inputs and 13.0 ps for output ports. The
uncertainty is set per clock pair, so the crossing's margin goes on the
pclk to clk pair and the largest within clk (11.5 ps) on the clk pair. On
release 1.2's final database with the flow's parasitics, 1,773 scan inputs,
11 register inputs and 7 macro inputs lie under these margins in each mode,
and no crossing endpoint.

Because the padding has been covering the change from global routes to
detailed routes, the calls before detailed routing need the margin plus
that change. The 1st percentile measured above (-3.8 ps) suggests 4 ps
more at the clock tree and global routing, with the ECO on extracted wires
holding the class margins alone.

Not checked
-----------

- The confined flow with the class margins and the 4 ps allowance was not
  built, so its buffer count, its routed hold and its setup are unknown.
- Why a few endpoints lose 20 ps or more from global routes to detailed
  routes.
- The CTS-stage call was compared only in the rebuilt chain. A single trial
  on ``3_cts.odb`` was not made, because that database already holds the
  repair's buffers.
- The chain heads fed from ``scan_in`` read lower in a one-corner session
  than in the flow's two-corner session (``scan_in[17]`` into
  ``g_bank[1].u_bank.u_fifo.g_slot[1].stored_data[131]`` SI, +1.30 against
  at least +2.47 ps), because their input delay follows the mean clock
  arrival that each session computes.
- Whether the padding's coupling allowance predicts sign-off's coupling on
  any endpoint. Only the mean coupling of padded and unpadded endpoints was
  compared.
- The 557 endpoints where sign-off's own reports and this timer on the
  same parasitics differ by more than 0.5 ps.
