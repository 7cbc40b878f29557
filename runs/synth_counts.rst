First synthesis and the row count
=================================

The first synthesis of the full RTL mapped the block at SS onto the approved
libraries, with every register kept under its RTL name and the functional
constraints read. The row count (ROWS) was then tried from 2 to 6 as a top
parameter override, to find the value that brings the instance count nearest
the planned 50,000. Counts leave out the 24 macros.

Approved libraries
------------------

The library script wrote 45 Liberty files (five cell groups, three flavours,
three corners) and three cell LEFs. It kept 543 cells and removed 93, which
are 31 in each flavour: the 30 xp33 drives, among them the seven banned
complex gates that come in xp33 alone, and AOI322xp5. Its
check failed, as it must, on a copy of the output with AOI222xp33 put back
into one Liberty file, on the same copy with one Liberty file deleted, and on
a kit copy that lacked one library::

  error: banned cell AOI222xp33_ASAP7_75t_R in asap7sc7p5t_AO_RVT_SS_nldm_211120.lib
  error: library missing: asap7sc7p5t_OA_LVT_TT_nldm_211120.lib
  error: kit library missing: asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib

Row count
---------

Each row adds about 180 registers to every bank (a 128-bit line, four pixel
valid bits, the 36-bit line address and the victim order bits), and with
its compare, select and update logic about 570 to 630 cells a bank. The slope
is 4,500 to 5,000 cells a row for the whole block.

===== ============ ============ ============= ==============================
ROWS  Cells (flat) Registers    Area (um2)    Cells (units kept, see below)
===== ============ ============ ============= ==============================
2     64,531       26,711       16,777        69,287
3     65,895       28,127       17,316
4     74,485       29,559       18,238        78,447
5     76,762       31,007       18,875
6     84,437       32,471       19,712        87,146
===== ============ ============ ============= ==============================

Area includes the macros (5,998 um2). The flat counts at 3 and 5 rows fall
off the line because the mapping differs where the victim choice is not a
power of two. A least-squares fit gives 5,070 cells a row and 53,000 cells
at no rows, so no allowed row count reaches 50,000. Two rows is the nearest,
at 64,500 cells, 29% over the plan's estimate, and the RTL now uses 2.

Cells by unit
-------------

The unit counts come from a second run that keeps every module while
mapping, with logic optimized across the borders, so that each cell carries
the name of its unit. That netlist is about 7% larger than the flat one that
the flow uses. Bank figures are the sum of the eight banks.

===================== ======== ======== ========
Unit                  ROWS 2   ROWS 4   ROWS 6
===================== ======== ======== ========
bank tile store       15,408   15,296   15,304
bank eviction queue   15,136   17,760   19,400
bank input FIFO       11,360   11,384   11,376
bank combine rows     5,520    10,944   17,168
bank, other           6,008    7,232    8,392
crossbar              4,252    4,248    4,253
link                  4,593    4,624    4,371
registers             2,357    2,326    2,263
address units (2)     1,824    1,810    1,803
input stage           353      353      353
APB slave             225      225      228
replicator            148      148      146
flush control         44       44       43
top level glue        2,059    2,053    2,046
total                 69,287   78,447   87,146
===================== ======== ======== ========

The banks hold 77% of the cells at two rows. The eviction queue and the input
FIFO together are larger than the combine rows, because each of their four
entries stores a full 128-bit line with its address, and their entries shift
toward the head on a pop, so every stored bit has its own input select.
These queues, not the rows, are where the count can come down.

Flops and flavours
------------------

Every register maps to DFFHQNx1 or DFFHQNx2, which the scan swap replaces by
SDFHx1 and SDFHx2. No DFFHQx4, falling-edge or set-reset flop is used, and
the 303 instantiated clock gates are all kept. At two rows 2.9% of the cells
are SLVT, against the cap of 35%, before clock tree and repair.

Timing at synthesis
-------------------

By the estimate of the layout, which counts wires, the clock tree and port
buffers, the 943 ps clock is met with 4 ps to spare. The latest paths by
that estimate end at the clock gate enables of the eviction queue, from the
tile store's t+4 valid flag (761 ps against 766 ps). By ideal clocks and
fan-out wires, before any repair, the worst path runs from the replicator's
layer select through the address unit's multiply and base add into
``g_lane[0].u_addr_unit.index[23]``, 162 ps late::

  u_replicator.issue_layer[2] -> QN      60 ps
  ... 4 full adders of the multiply ...
  g_lane[0].u_addr_unit.index[23] / D  1045 ps, required 883 ps

Checks
------

The synthesized netlist was proved equal to the RTL with scan_en held low and
the scan outputs removed on both sides. The same netlist with one AND2
changed to an OR2 was reported different. The early sign-off run on the
netlist passed its constraint checks (sdc, constrained, exceptions) in both
modes at three corners, with 8 exceptions covering 4,656 endpoints.

Not checked here: timing after placement, the SLVT share after clock tree and
repair, and the unit counts of the flat netlist, whose logic cells carry no
unit name.
