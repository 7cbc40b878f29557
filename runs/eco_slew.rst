Scan enable slew
================

The first whole sign-off run on the database with the scan_out buffers
passed every slack item in both modes at SS, TT and FF, and failed the slew
item at SS with the same 31 pins in both modes::

  fail slew/func/SS: 31 pins over; worst g_bank[0].u_bank.u_tile_store.slot_draining[0]$_SDFF_PP0_/SE
       0.3227 ns (at most 0.32), load_slew5869/A 0.3227 ns (at most 0.32)

Cause
-----

All 31 pins hang on one net of the scan_en tree. A BUFx5 (``load_slew5868``)
drives 84 scan enable pins of the bank 0 tile store and eviction queue, 98 fF
at SS, and its output reaches 315 ps::

  Fanout     Cap    Slew   Delay    Time   Description
      19   31.29  106.57   76.75   89.40 ^ load_slew5006/Y (BUFx5_ASAP7_75t_R)
      84   97.83  315.26  183.45  272.85 ^ load_slew5868/Y (BUFx5_ASAP7_75t_R)

No tree was ever built for scan_en. Design rule repair at placement strung
the scan enable pins of the 29,415 scan flops into chains (918 buffers and
inverters in all, up to 14 levels deep), with each net loaded close to the
limit on estimated wire, and the routed wire took this net over it.

The ECO did not see the violation. Both modes hold scan_en and test_mode by
case analysis, and the flow's timer checks no slew on a constant net, so the
ECO counted no violation and ran no design rule repair. With the case
analysis lifted, the flow's timer reads 326.9 ps on the same pin from its own
extraction (85 pins over) and 322.2 ps from sign-off's.

Fix
---

The ECO now counts slew, load and fanout violations with the case analysis on
scan_en and test_mode lifted, and always runs design rule repair with 10% of
the slew limit in hand, because the nets that it buffers are routed only
afterwards. On the failing routed database it found the one net and mended
it with one buffer and one resize.

Placement now builds the tree. After the chains are stitched, the buffers
and inverter pairs that the first repair put on the clock gates' scan_en pins
are removed, so that all 29,766 loads hang on the port net. They are halved
along the longer side of their bounding box until each group has at most 32
loads, and each group gets a BUFx4f leaf buffer at its centroid. The 1,024
leaf buffers are grouped by 16 under 64 BUFx8 buffers, those under 4
BUFx12f, and those under one BUFx12f root at the pin.

A first version of the tree kept the repair's buffers on the 319 clock gate
pins. That branch then stayed 11 levels deep and gave the worst scan enable
slew (285.3 ps at ``u_xbar.g_bank[3].u_bank_gate.u_icg/SE`` in sign-off), so
the tree now takes them over.

Results
-------

Flow figures are at SS from the flow's own extraction, with the case analysis
on scan_en lifted. The ECO column is the failing routed database after the
new ECO, in a scratch folder. The tree column is the database that make
rebuilt from the floorplan on, whose DEF is the same byte for byte as that of
a scratch run before it.

====================================== ============== ============== ==============
Figure                                 Failing run    ECO only       Tree
====================================== ============== ============== ==============
scan_en buffers                        918            919            1,095
scan_en levels                         14             14             6
Worst scan_en slew, flow (ps)          326.9          284.1          249.6
Latest scan_en arrival, flow (ps)      1,822          1,816          586
Sign-off slew violations, SS           31             0              0
Sign-off worst slew, SS (ps)           322.7          276.7          244.2
Sign-off setup slack (ps)              +56.9          +56.9          +22.7
Sign-off hold slack (ps)               +3.6           +3.8           +6.1
Sign-off clocks                        passed         not run        not finished
Setup WNS SS, flow (ps)                +49.1          +49.1          +14.5
Detailed routing markers               0              0              0
Standard cells (no fill or tap)        91,254         91,255         90,157
SLVT share                             4.52%          4.52%          3.48%
Clock insertion SS, TT, FF (ps)        295, 230, 196  not run        287, 224, 192
Clock skew SS, TT, FF (ps)             31, 24, 22     not run        26, 21, 19
====================================== ============== ============== ==============

The approved cell check passed on all three netlists, and the project's clock
report passed on the rebuilt database at SS, TT and FF (port registers at
most 8.1 ps from the mean). Sign-off's clocks check on the rebuilt database
had not finished when this record was written, after 35 minutes in its
timing audits.

Open
----

The rebuilt database has 34 ps less setup slack in sign-off than the failing
run. No timed path crosses the scan enable tree, since both modes hold it
constant, and the worst path is still in the lane 0 address unit
(``index_swizzle[0]`` to ``out_line[33]``, where it was ``issue_layer[0]`` to
``index[20]``), so the loss comes from the placement that the tree and the
removed buffers changed. It has not been traced further.

The pending list still held the two slew items when sign-off ran on the
rebuilt database, and sign-off failed them because nothing fails under them.
The rows have since been removed. The whole sign-off run also failed gatesim,
power and ir, where the testbench stopped on ``quad_ready high during a
flush`` on the final netlist, and the record item. These lie outside the
layout and were not looked at here. The whole sign-off has not been run again
on the rebuilt database.
