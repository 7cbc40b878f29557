Hold repair (release 1.3)
=========================

Release 1.3 moves hold margin out of buffers and into the clock and scan
structure. The scan chains are restitched after the clock tree so that
consecutive flops share a leaf clock driver or a clock gate, the macro clocks
are tapped earlier, and the hold repair is confined. This record starts from
release 1.2 (commit f09b79b), which carries 11,908 hold buffers, and counts
them by stage, by endpoint class and by the scan link that they sit on.

Everything here was read from the stored build folder of release 1.2.
Nothing was rebuilt.

Method
------

``scripts/hold_buffers.py`` matched instance names only, so a hold buffer
under another name escaped the count. It now counts a buffer under the first
of three rules that it meets:

====== ====================================================================
Rule   Instance
====== ====================================================================
name   named ``hold<N>``, ``eco_hold<N>`` or ``eco_shift_hold<N>``
cell   any other instance of an HB cell
added  a BUF or HB instance that is not in the placed database
       (``2_place.def``), is on no clock net, and whose timing endpoints
       are all macro, scan or crossing endpoints
====== ====================================================================

The endpoint classes are those of run record "Hold buffers and the APB
crossing (release 1.1)". A buffer's stage is the first database that holds
its instance. The global routing stage runs the functional repair and then
the shift repair, and the two are told apart by instance number. The
functional repair's buffers run from ``hold14958`` to ``hold17146`` and the
shift repair's from ``hold17157`` to ``hold19354``, which agrees with the
repair's log (1, 1 and 2,187 buffers, then 2,197).

``scripts/hold_paths.tcl`` with ``LINKS=1`` writes the worst hold path into
every SI pin and ``scan_out`` port with the arrival at each point, in the
flow's timer at FF in the functional mode (core period 833 ps) on the final
database and its own parasitics (``5_final_FF.spef``).
``scripts/scan_links.py`` walks each link of the chain listing back from the
SI pin through buffers and inverters to the previous flop's QN or to
``scan_in[i]``, checks that the timer's path starts there, and puts the link
in a class by the two flops' clock pins:

========== ===================================================================
Class      Flops of the link
========== ===================================================================
leaf       both CLK pins on the same clock net
gate       different clock nets under the same nearest clock gate
ungated    different clock nets, neither flop behind a clock gate
neither    different clock nets under different gates, or one gated and one not
head, end  the links from ``scan_in[i]`` and to ``scan_out[i]``
========== ===================================================================

The unbuffered slack of a link is its hold slack minus the cell delay (input
pin to output pin) of each named hold buffer on the timer's path. It ignores
the load change on the driver and keeps the wires as they are, so it is an
estimate. The runs were::

  make hold-buffers HOLD_FLOW_DIR=<release 1.2>/build/flow
  make scan-links HOLD_FLOW_DIR=<release 1.2>/build/flow HOLD_LIB_DIR=<release 1.2>/build/lib
  make hold-buffers-fault scan-links-fault HOLD_FLOW_DIR=<release 1.2>/build/flow \
      HOLD_LIB_DIR=<release 1.2>/build/lib

The count of the stages takes about 80 s and the timer's session 8 s with
four threads.

Hold buffers by stage
---------------------

The final database by the stage that added each buffer. The last column is
the count by name alone, as in run record "Release 1.2 closure run".

========================== ====== ====== ======== ====== ====== =======
Stage                      Macro  Scan   Crossing Other  Total  By name
========================== ====== ====== ======== ====== ====== =======
Placement                  52     0      3        558    613    0
Clock tree                 1,231  5,973  0        271    7,475  7,414
Global routing, functional 203    1,838  0        148    2,189  2,189
Global routing, shift      26     2,097  22       52     2,197  2,197
Detailed routing           0      0      0        0      0      0
ECO, functional            0      0      0        0      0      0
ECO, shift                 0      0      108      0      108    108
Final database             1,512  9,908  133      1,029  12,582 11,908
========================== ====== ====== ======== ====== ====== =======

The extended rules find 674 buffers more. None of them carries the name of a
hold repair:

=================== ======== ============= =============================== =====
Instances           Cell     Stage         Class                           Count
=================== ======== ============= =============================== =====
``rebuffer<N>``     HB1, HB2 placement     other 312, macro 52, crossing 2 366
``rebuffer<N>``     HB1      clock tree    other 33, macro 5               38
``input<N>``        HB1      placement     other 213, crossing 1           214
``output<N>``       HB1      placement     other 31                        31
``scan_en_tree<N>`` HB1      placement     other 2                         2
``port_buffer<N>``  BUFx2    clock tree    scan 23                         23
=================== ======== ============= =============================== =====

By their names the HB cells come from design rule repair, port buffering and
the scan enable tree. The 23 BUFx2 are the buffers that the clock tree stage
puts back behind ``scan_in`` ports, and each drives the head flop of its
chain alone, so the added rule takes them. No buffer that the two new rules
take sits between two flops of a chain.

Scan links
----------

The 32 chains hold 29,559 flops and 29,591 links. The worst functional hold
at FF is +5.73 ps. The flops hang on 987 leaf clock nets under 311 clock
gates. Every clk flop sits behind a gate, and only the 87 pclk flops of
chain 31 are ungated.

========= ====== ======== ======== ================ ==================
Class     Links  Buffered Hold     Slack, min /     Unbuffered slack,
                 links    buffers  median (ps)      min / median (ps)
========= ====== ======== ======== ================ ==================
leaf      6,674  0        0        +8.16 / +21.67   +8.16 / +21.67
gate      470    0        0        +10.74 / +18.90  +10.74 / +18.90
ungated   23     0        0        +14.12 / +22.40  +14.12 / +22.40
neither   22,360 9,552    9,883    +5.75 / +16.92   -8.88 / +11.41
head      32     1        2        +8.88 / +37.37   -27.48 / +37.37
end       32     0        0        not timed        not timed
========= ====== ======== ======== ================ ==================

The buffers are the named ones. 9,221 links carry one and 332 carry two. The
heads also hold the 23 port buffers, which the unbuffered slack keeps. The
end links pass a gate that scan_en holds shut in the functional mode, so that
session has no path to ``scan_out``.

Unbuffered slack by 5 ps bin:

============== ====== ====== ======= ======= ====
Slack (ps)     Leaf   Gate   Ungated Neither Head
============== ====== ====== ======= ======= ====
-30 to -25     0      0      0       0       1
-10 to -5      0      0      0       25      0
-5 to 0        0      0      0       776     0
0 to 5         0      0      0       4,066   0
5 to 10        5      0      0       4,914   2
10 to 15       46     20     2       7,769   1
15 to 20       978    263    0       3,399   2
20 to 25       3,790  86     16      847     1
25 to 30       970    68     3       340     2
30 and over    885    33     2       224     23
============== ====== ====== ======= ======= ====

Of the 9,885 scan buffers, 9,883 sit on links whose flops have different
leaf clock nets and different clock gates. The other two are on the head of
chain 31, from ``scan_in[31]`` into ``u_apb.addr[3]`` (+10.14 ps, and
-27.48 ps without them). No link between flops on one leaf net or under one
gate carries a hold buffer, and the worst of those links holds +8.16 ps with
nothing on it. Only a quarter of the links (7,144) are of those two classes
today. On the neither links the buffered ones are exactly those that would
be tight without their buffers. Every link under 5 ps unbuffered is
buffered, 4,560 of the 4,914 between 5 and 10 ps are, and 125 of the 7,769
between 10 and 15 ps are.

Faults
------

``make hold-buffers-fault`` renames ``hold10000`` (an HB1xp67 that feeds one
SI pin) ``u_spare_17`` on a BUFx2 in a copy of the final DEF. The count stays
at 12,582, the name rule falls to 11,907 and the added rule rises to 24 with
``u_spare_17`` in the scan class. With the added rule taken out of a copy of
the script the target failed::

  hold-buffers-fault: hold10000 renamed u_spare_17 was not counted

A copy of the DEF cut at 2 MB is refused. It first stopped the script with a
traceback inside a component line, which now gives
``component without a master``. ``make scan-links-fault`` passed. A session
whose parasitics file is missing stops with exit status 1
(``none_FF.spef not found``), and a path file cut to 20,000 lines leaves
9,559 links without a path and fails the table.

Not checked
-----------

- The scan links were timed in the functional mode only. The shift mode,
  whose repair at global routing put 2,097 buffers on scan inputs, was not
  timed link by link.
- The unbuffered slack takes out the buffers' cell delays only. The load on
  each driver and the wire of the removed stage were not recomputed.
- Whether a restitched chain keeps its links within a leaf net or a gate at
  the same wire length was not estimated.
- The SS and TT corners were not read.
