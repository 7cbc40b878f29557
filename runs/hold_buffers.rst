Hold buffers and the APB crossing (release 1.1)
===============================================

Hold buffers enter the layout at four points: the router's hold repair after
the clock tree, its repair after global routing in the functional and then
the shift mode, the ECO's functional repair, and the ECO's shift-mode buffers
put in by hand. Release 1.1 (commit 5e48217) carries 14,543 of them, against
11,390 in the second 1.1 closure run (commit ce72819), and its ECO put in
2,212 functional hold buffers where the second closure run's put in none.
This record counts the buffers of both runs by the endpoint that they feed,
traces why release 1.1's routed hold margin fell from +5.7 to +2.5 ps, and
why sign-off reads the pclk-to-clk crossing tighter than the flow's timer.

Both runs were read from their stored build folders. Nothing was rebuilt.

Method
------

``scripts/hold_buffers.py`` reads a stage's DEF or Verilog netlist (for an
``.odb``, the DEF that the same stage wrote beside it) and the kit's LEF
files::

  python3 scripts/hold_buffers.py --details hold.tsv BUILD/flow/3_cts.odb BUILD/flow/4_groute.odb \
      BUILD/flow/4_route.odb BUILD/flow/4_eco.odb BUILD/flow/5_final.odb BUILD/flow/5_final.v

A hold buffer is an instance named ``hold<N>`` (the router's repair),
``eco_hold<N>`` or ``eco_shift_hold<N>`` (the ECO's buffers by hand). Their
masters are HB1xp67 to HB4xp67, and BUFx2 for one or two in each run. The HB cells
named ``rebuffer``, ``input`` or ``output`` come from design rule repair and
port buffering and are not counted. Each buffer is followed forward through
buffers and logic to its timing endpoints, and it takes the first class that
one of them fits:

============= ===========================================================
Class         Endpoint
============= ===========================================================
macro         an input pin of an SRAM macro
scan          the SI pin of a scan flop
crossing      the D pin of a clk register with a pclk register in its fan-in
other         any other endpoint (register D, clock gate enable, port)
unclassified  no endpoint found
============= ===========================================================

Registers are put in the clk or the pclk domain by tracing both clock ports
through the tree. In both runs the crossing class holds the layer registers
of ``u_regs`` that capture the APB write data (``hold_q`` and ``pitch_q``),
``apb_rdata``, ``apb_error`` and the request synchronizer's first stage. A buffer is never dropped, and a file
that cannot be read stops the run with exit status 1::

  hold_buffers: cannot read .../bad_cut.def: no END COMPONENTS, the file is cut short
  hold_buffers: cannot read .../bad_cut_nets.def: no END NETS, the file is cut short
  hold_buffers: cannot read .../bad.v: unexpected end of file
  hold_buffers: cannot read .../none.def: no such file

Timing comes from ``scripts/hold_paths.tcl`` in the flow's timer, two
threads and one corner (FF) a session, on the stored databases and
parasitics, with each run's own constraints (core period 943 ps). It writes
every endpoint under 40 ps, every pclk-to-clk endpoint and the clock arrival
at each register. A session with a missing parasitics file stopped with exit
status 1.

Hold buffers by stage
---------------------

Buffers added at each stage, by class. Detailed routing and the final stage
added none in either run, no buffer was removed at a later stage, and none
was unclassified. ``5_final.v`` gives the same counts as ``5_final.odb``.

================== ========== ======= ======= ======== ======= =======
Stage              Run        Macro   Scan    Crossing Other   Total
================== ========== ======= ======= ======== ======= =======
Clock tree         closure 2  1,103   5,492   0        287     6,882
Clock tree         1.1        1,069   6,307   0        279     7,655
Global routing     closure 2  141     3,829   121      295     4,386
Global routing     1.1        228     4,031   1        250     4,510
ECO, functional    closure 2  0       0       0        0       0
ECO, functional    1.1        77      1,977   0        158     2,212
ECO, shift         closure 2  0       0       122      0       122
ECO, shift         1.1        0       0       164      2       166
Final database     closure 2  1,244   9,321   243      582     11,390
Final database     1.1        1,374   12,315  165      689     14,543
================== ========== ======= ======= ======== ======= =======

The global routing rows hold two repairs each: the functional one (2,194 and
2,308 buffers) and the shift one (2,192 and 2,202). The crossing is timed for
hold in shift mode only, so its buffers come from the shift repairs. 275 of
release 1.1's buffers reach their endpoint through logic, and 76 feed
endpoints of two or more classes, which take the first class in the table's
order.

Routed hold and the ECO's 2,212 buffers
---------------------------------------

The two runs share every script, seed and constraint. The RTL differs only
in the tile store, which in release 1.1 clocks the tag macro and the line
pair through gates of their own (run record "Macro clocks"). The netlist
placed differently from there on:

======================================= ============ ============
Figure                                  Closure 2    Release 1.1
======================================= ============ ============
Wire after placement (HPWL)             485.2 mm     492.7 mm
Routed wire                             589.4 mm     601.0 mm
Clock tree buffers (clk)                1,101        1,166
Register clock, FF routed, mean / sd    203.2 / 2.9  204.5 / 2.9
Macro clock pins, FF routed, mean       199.5 ps     207.3 ps
Endpoints under 10 ps, FF routed        221          485
Worst routed hold, FF                   +5.74 ps     +2.53 ps
======================================= ============ ============

After detailed routing the second closure run's worst hold endpoint is a
shift path between two flops (``g_bank[6]...tile_address[6]`` SI, +5.74 ps).
Release 1.1's two worst endpoints are the heads of scan chains 22 and 0, fed
from their ``scan_in`` ports through the port buffer and no hold buffer::

  Startpoint: scan_in[22] (input port clocked by clk)
  Endpoint: g_bank[1].u_bank.u_evict_queue.g_slot[3].stored_data[87]$_DFF_P_
           1.93  177.09 ^ g_bank[7].u_bank.u_evict_queue.g_slot[3].stored_data[100]$_DFF_P_/CLK
           0.00  177.09 v input external delay
           9.46  218.86 v g_bank[1].u_bank.u_evict_queue.g_slot[3].stored_data[87]$_DFF_P_/SI
           3.40  202.04 ^ g_bank[1].u_bank.u_evict_queue.g_slot[3].stored_data[87]$_DFF_P_/CLK
          10.00  212.04   clock uncertainty
           4.28  216.33   library hold time
                   2.53   slack (MET)

The minimum input delay of 0 counts from a register near the mean clock
arrival (177.1 ps, early), and the head flop is clocked at 202.0 ps (late),
much as in the second closure run (176.9 and 202.8 ps). The port path
changed. Placement put different flops at the chain heads when the chains
were stitched by location, and the port wires changed with them:

========================= ====================== ====================== ==========
Chain head                Closure 2              Release 1.1            Slack
========================= ====================== ====================== ==========
scan_in[22]               g_slot[2] data[130],   g_slot[3] data[87],    +8.78 to
                          port path 47.9 ps      port path 41.8 ps      +2.53 ps
scan_in[0]                tile_address[1],       tile_coverage[7],      +19.19 to
                          port path 55.4 ps      port path 42.2 ps      +4.91 ps
========================= ====================== ====================== ==========

On chain 22 the port buffer (BUFx4) drives 13.7 fF against 16.3 fF, and its
delay falls from 27.4 to 25.2 ps. On chain 0 the port buffer stayed a
BUFx12f, where the second closure run's repair at global routing had sized
it down to BUFx2. No stage put a hold buffer on either port path.

Paths between flops and into the macros moved less. The worst scan shift
path is +5.96 ps against +5.74 ps. The macro clock pins now arrive 2.8 ps
after the register mean at FF, where they arrived 3.7 ps before it, so the
worst macro input fell from +6.94 to +5.40 ps. Twice as many endpoints lie
under 10 ps (453 of the 485 are scan inputs, against 209 of 221).

The ECO's functional pass runs only when the worst hold is under its 5 ps
margin. Release 1.1's +2.53 ps opened it, and the second closure run's
+5.74 ps kept it shut::

  before: setup 72.9 ps, hold 2.5 ps, slew, load and fanout violations 0
  after: setup 72.9 ps, hold 6.7 ps, slew, load and fanout violations 0

Only two endpoints were under the margin, but the router's hold repair also
pads endpoints that meet the margin narrowly, as each of its calls in the
flow does (about 2,200 buffers a call at global routing in both runs). By
the first endpoint that each of the 2,212 buffers feeds, and that endpoint's
routed slack before the ECO:

==================== ========
Routed slack         Buffers
==================== ========
under 5 ps           1
5 to 8 ps            22
8 to 10 ps           443
10 to 12 ps          1,207
12 to 14 ps          418
14 to 15.1 ps        121
==================== ========

The 2,212 buffers therefore follow from the two chain-head port paths
falling under 5 ps, and nearly all of them sit on endpoints that had met
the margin.

Crossing from pclk to clk in shift mode
---------------------------------------

Release 1.1's final database was timed at FF in shift mode, once with the
flow's parasitics (``5_final_FF.spef``) and once with sign-off's
(``parasitics/FF.spef``). The worst pclk-to-clk endpoint is the same in both
sessions, ``u_apb.wdata[7]`` into ``u_regs.g_layer[4].hold_q[7]``:

============================== ========== ========== ==========
Part of the path (ps)          Flow's     Sign-off's Difference
============================== ========== ========== ==========
Launch clock at wdata[7] CLK   157.12     156.70     -0.42
Data, CLK to D                 83.68      81.87      -1.80
Capture clock at hold_q[7] CLK 203.21     207.97     +4.76
Library hold time              6.79       6.86       +0.07
Clock uncertainty              10.00      10.00      0
Slack                          +20.79     +13.74     -7.05
============================== ========== ========== ==========

Sign-off's own shift run at FF gives this endpoint +13.65 ps, 0.09 ps from
the flow's timer on the same parasitics, and its worst shift hold (+6.32 ps)
equals the flow's timer's to 0.01 ps. Sign-off reads the same shift
constraints, and its effective constraints show the same derates (0.95 early
and 1.05 late, 0.90 and 1.10 on the SRAM views), the same case analysis
(scan_en and test_mode at 1) and propagated clocks without source latency.
The two clocks enter at separate ports, so neither timer credits a common
clock path on the crossing. The difference is in the parasitics. Sign-off
extracts with the same rules file as the flow, after setting the via
resistances that the platform's RC settings give.

With sign-off's parasitics the clk registers are clocked 3.8 ps later on
average (2.2 to 5.4 ps), the ``u_regs`` registers 4.8 ps later, and the pclk
registers 0.5 ps earlier. Most of it lies in the clock trunk. The net from
``clk_root`` to ``clk_centre`` takes 30.0 ps with 90.9 ps of slew at its end,
against 27.2 ps and 82.3 ps, and the next trunk net 8.3 ps against 7.5 ps.
Both extractions give the first net the same resistance and capacitance to
within 1% (2,142 against 2,134 ohm, 24.6 against 24.4 fF). Sign-off's splits
it into 12 resistors, two of them single straight runs of 793 and 988 ohm,
against 46 pieces, and puts 9.0 fF of it into coupling against 8.0 fF.

A path within clk has the trunk on its launch and its capture side, so it
hardly moves (worst shift hold +6.72 ps with the flow's parasitics, +6.32 ps
with sign-off's). The pclk tree starts at its own port with a chain of delay
buffers and shares no part of the clk trunk, so the crossing takes the whole
delay on its capture side:

==================== =========== =========== ============== ============
Run                  Crossing    Difference  Worst, flow's  Worst,
                     endpoints   (ps)        parasitics     sign-off's
==================== =========== =========== ============== ============
Release 1.1          686         5.6 to 9.5, +20.79         +13.74
                                 mean 7.5
Closure 2            686         4.7 to 9.2, +20.02         +13.12
                                 mean 7.0
==================== =========== =========== ============== ============

The ECO keeps the crossing 20 ps clear in its own timer, which left it at
+13.7 ps in sign-off. The 5 ps margin and the largest difference measured
(9.5 ps) make 14.5 ps, so a crossing margin of 15 ps would have held the
margin in sign-off in both runs. That agrees with the first closure run,
where 12 ps left +3.5 ps. The ECO keeps 20 ps, because the difference comes
from how the trunk's wires are cut up, and another tree can move it.

Not checked
-----------

- Why the hold repairs after the clock tree and after global routing left
  the two chain-head port paths without a hold buffer. Their slack at those
  stages was not timed again.
- Whether the coarser cutting of the trunk wires or the larger coupling
  share makes the trunk slower in sign-off's parasitics.
- The flow's timer reads the approved libraries and sign-off the kit's. The
  two agree within 0.1 ps on the paths above, and no other path was
  compared.
- The runs were timed with their own constraints (943 ps), not with the
  833 ps period now implemented.
