Static drop at the 1.2 GHz grade
================================

At the 1.2 GHz grade the block must hold its static drop to 2.67% on VDD and
1.99% on VSS, release 1.0's figures, which fixed the parent's share of the
supply. Release 1.1 (commit 5e48217) was built at 943 ps and its grid gives
2.68% on VDD at 833 ps, so the grid below M9 was strengthened. The bump map,
the outline, the macros and the M9 straps are unchanged.

Every figure below comes from ``signoff run ... --only power,ir``, or from
the solver script that such a run writes (``ir/VDD.tcl``, ``ir/VSS.tcl``),
run again in OpenROAD with the changes named. The 1.2 GHz configuration runs
the workload with ``+period_ns=0.833`` and scales the macro power to 1.36 and
0.91 mW, and sign-off accepted both. The sign-off runs are named by their
output folder::

  signoff run signoff/mangabey_rop.toml --only power,ir -j 1 --out so943_base
  signoff run signoff/mangabey_rop_1200.toml --only power,ir -j 1 --out so1200_base

The runs ``so943_after`` and ``so1200_after`` are the same commands on the
new database.

Release 1.1 at both grades
--------------------------

Release 1.1's stored database, netlist and libraries were signed off with
both configurations (runs ``so943_base`` and ``so1200_base``). The worst
point of VDD is the tag macro of bank 6 in the south row, and that of VSS the
tag macro of bank 3 in the north row::

  drop/VDD  2.6757 % (at most 3), 18.7 mV at g_bank[6].u_bank.u_tile_store.u_tag.u_macro (154.864, 6.24)
  drop/VSS  1.9537 % (at most 3), 13.7 mV at g_bank[3].u_bank.u_tile_store.u_tag.u_macro (206.8, 147.096)

``make ir-share`` on the 1.2 GHz report fails VDD (2.6757%, at most 2.67).

Where the drop is
-----------------

The solver script of ``so1200_base`` was run on release 1.1's database with
the resistance of one more level set to 0.1 mOhm each time, from M9 down, and
the drop was read at the two worst macros. The step between two runs is the
share of the level that was added. A run without the current file takes two
minutes on one thread.

=============================== ================ ================
Level                           VDD, bank 6 tag  VSS, bank 3 tag
=============================== ================ ================
M9 straps                       9.97 mV          8.37 mV
V8                              0.10 mV          0.11 mV
M8 straps                       0.53 mV          0.85 mV
V7                              0.14 mV          0.15 mV
M7 straps                       2.49 mV          0.78 mV
V6                              0.25 mV          0.28 mV
M6 straps                       1.91 mV          0.90 mV
V5                              0.66 mV          0.48 mV
M5, macro grid over the tag     1.23 mV          0.93 mV
V4, macro grid onto the M4 pins 0.76 mV          0.83 mV
Macro's own M4 rails            0.69 mV          0.00 mV
Total                           18.73 mV         13.68 mV
=============================== ================ ================

Half or more of the drop lies in M9, and most of it between each feed point
and the M8 strap that takes its current. The solver's current file of
``so1200_base`` shows that a feed point drives its strap northward only. On
the VDD strap at x = 141.48 the segment from y = 13.2 to 14.0 carries
6e-14 A, while all of the point's 3.51 mA runs 7.2 um up the strap to the
M8 strap at y = 22.41. The straps at x = 55.08 and 98.28 show the same. At
0.401 Ohm a square a 1.6 um strap has 0.25 Ohm per um, about 6 mV for that
run, so the distance from a feed point to the next M8 strap on its north
side counts for more than the resistance of M8 itself.

The rest of the VDD drop is in the path down to the tag. The south tag
macros span y = 0.82 to 12.02, and the lowest VDD M8 strap was at
y = 11.61, so their current came down about 5 um of M7 (0.544 um wide) and
then along M6 and the macro grid. An ideal M8 on release 1.1's grid would
only have reached 15.09 mV on VDD (7.93 mV on VSS).

Change
------

M8 carries no signals, so its straps were packed from every 10.8 um to every
5.4 um for each net (``strap_m8`` in ``flow/settings.tcl``), 1.6 um wide
with 1.1 um between VDD and VSS, above the 1.0 um that the layer wants for
metal of this width. The offset keeps VSS first (y = 3.51) and VDD at
y = 6.21, 11.61 and on to 152.01. That puts two VDD straps over each south
tag macro, and an M8 strap of each net within 5.4 um north of every feed
point, against 10.8 um before. Besides M8, only the top ends of the VSS M7
straps move, from y = 149.334 to 150.11, to reach the top VSS M8 strap.

The candidates were solved on release 1.1's database at the 1.2 GHz
instance powers. For each, the VDD and VSS wires and pins were deleted and
``flow/pdn.tcl`` was sourced again with the candidate's settings. With the
release settings that rebuilt the same shapes and vias.

============================================================ ================ ================
Grid below M9                                                VDD              VSS
============================================================ ================ ================
Release 1.1, M8 every 10.8 um                                18.73 mV, 2.68%  13.68 mV, 1.95%
Release 1.1 with M8 at 0.1 mOhm                              15.09 mV, 2.16%  7.93 mV, 1.13%
M8 every 5.4 um, VSS first (the change)                      12.05 mV, 1.72%  12.46 mV, 1.78%
M8 every 5.4 um, VDD first                                   11.58 mV, 1.65%  11.57 mV, 1.65%
============================================================ ================ ================

VDD first is better by 0.5 and 0.9 mV but moves the top ends of the M9
straps by 0.25 um (VDD to 152.559, VSS to 152.81), so it was not taken.
With the change in place, an ideal M7 would take VDD to 6.34 and VSS to
5.08 mV, an ideal M6 to 7.23 and 8.02 mV, and an ideal M5 to 7.41 and
6.72 mV (worst points). Those layers carry signals, and they are left as they were.

Results
-------

The change was built from synthesis on commit 361b8d9 with only
``strap_m8`` changed (``make libs synth floorplan place cts route eco final
PNR_THREADS=3``, core period 833 ps, placement seed 2, which was the seed
then). A second run of the same commit without the change, to detailed
routing, serves as the routing reference. Both runs have the same netlist
(61,861 cells), placement and clock tree.

====== ============================ ======== ============== ==============
Grade  Run                          Power    VDD            VSS
====== ============================ ======== ============== ==============
943 ps ``so943_base``, release 1.1  77.93 mW 2.39%, 16.8 mV 1.75%, 12.2 mV
833 ps ``so1200_base``, release 1.1 87.13 mW 2.68%, 18.7 mV 1.95%, 13.7 mV
943 ps ``so943_after``, change      78.81 mW 1.54%, 10.8 mV 1.59%, 11.2 mV
833 ps ``so1200_after``, change     88.12 mW 1.72%, 12.0 mV 1.78%, 12.5 mV
====== ============================ ======== ============== ==============

The worst points stay at the same two tag macros. The new netlist draws
1.1% more than release 1.1 at 833 ps, and the solver run on release 1.1's
database had foretold 12.05 and 12.46 mV. ``make ir-share`` on the new
1.2 GHz report passes::

  pass VDD: 1.7210 % (at most 2.67)
  pass VSS: 1.7804 % (at most 1.99)

With 5% more power from timing closure the drop would scale to about 1.81%
on VDD and 1.87% on VSS.

================================ ============ ============= ============
Routing                          Release 1.1  Reference     Change
================================ ============ ============= ============
Core period of the netlist       943 ps       833 ps        833 ps
Overflowing gcell edges          96, 67       79, 72        56, 39
Wire length                      600,974 um   609,987 um    610,263 um
Wire on M7                       43,526 um    44,240 um     45,153 um
Vias                             813,298      833,921       835,601
Violations                       0            0             0
================================ ============ ============= ============

Overflowing edges are those that global routing reports over the adjusted
capacity, all with free tracks, after its first pass and after the repair.
Wire length, M7 wire and vias are detailed routing's.
The change's routing differs from the reference from global routing on,
where the repair after it placed its buffers differently. The wire grew by
0.05% and the overflowing edges fell. The ECO left 0 violations at
610,287 um.

``signoff run signoff/mangabey_rop_1200.toml --only grid`` on the new
database passed all 7 items (both nets fed and connected). The M9 straps
of the new DEF match release 1.1's in number, centres, width and extent.

Not checked
-----------

The deck's DRC and sign-off's routing check were not run on the new
database. The M8 straps keep release 1.1's width and via arrays, and only
their pitch changed. Timing was read only from the flow (setup +45.8 ps and
hold +5.2 ps after the ECO), and the whole sign-off of the new database is
left to the closure runs of the 1.2 GHz grade. Why the solver joins each
feed point to its strap on the north side only was not traced, and the
drop figures take the solver as it is. The grid tables of the integration
notes still describe release 1.1's M8.
