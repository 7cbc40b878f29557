First placements of the synthesized netlist
===========================================

These runs took the synthesized netlist through the floorplan and placement stages
(``make place``), with the bank macros in their 4 x 2 array at the die edges, the pins by
interface, the M1 to M9 grid, the scan swap after the floorplan and the stitch after global
placement. Timing is at SS in the functional mode from placement estimates, with ideal clocks,
5% derates and the setup uncertainty of the functional constraints.

Outline from the first synthesis
--------------------------------

The plan's outline (8,000 um2 of cells, a 201.5 x 134.2 um core) was set before any synthesis.
The first netlist, with four combine rows, had 13,176 um2 of cells, so that outline came to 72%
at the floorplan::

  [INFO IFP-0103] Total instances area:             19499.598 um^2
  [INFO IFP-0104] Effective utilization:                0.721

The outline was derived again from that area (235.2 x 156.6 um core). It placed with positive
slack, but the netlist had 31,454 clk registers, and 31 chains cannot hold them at 1,000 flops
each::

  scan chains stitched: 32, longest 1017
  FAIL chain length: longest chain 1015 flops, at most 1,000

With two rows (64,531 cells, 26,711 registers) the outline was derived a third time, as the
floorplan settings give it: 10,778 um2 of cells and 6,323 um2 of macro outlines at 53% need a
220.16 x 146.61 um core in a 222.318 x 148.23 um die. The chains then hold 858 or 859 flops.

Scan output budget
------------------

The functional constraints give ``scan_out`` a port budget (471 ps of output delay on clk). The
serpentine cut ends chains wherever the walk ends, and one chain ended in bank 7, far from the
scan pins above the front end::

  g_bank[7].u_bank.u_tile_store.p3_color[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     94.4
  scan_out_driver_3/Y (BUFx3_ASAP7_75t_SL)                                      140.1
  load_slew6874/Y (BUFx3_ASAP7_75t_R)                                           295.0
  scan_out[3] (out)                                                             450.8
  -8.8   slack (VIOLATED)

Each chain now ends at whichever of its two ends lies nearer its ``scan_out`` pin. The worst
scan output then had 29.6 ps of slack.

Bank guides
-----------

Bank registers spread over about 30 um either side of their column (bank 4 from the front end
strip to the middle of the array). An inclusive region per bank, its column and row widened
by 10 um and holding only the bank's registers, was tried at global placement. The placer
closes every region to all other cells whatever its type, and the anonymous logic, buffers and
front end no longer fitted outside::

  [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
  [ERROR GPL-0301] Utilization 351.505 % exceeds 100% in region top-level.

Such regions are hard fences, so the guides were dropped. Placement meets timing without them.

Macros on the track grid
------------------------

Detailed routing of an early database stopped at pin access on every macro pin::

  [ERROR DRT-0073] No access point for g_bank\[1\].u_bank.u_tile_store.u_line_lo.u_macro/rd_out[0]

The fakeram pins are 24 nm M4 stubs, and the macros had been placed flush with the core edges
without regard to the tracks. Each macro origin is now moved inwards by less than one pitch
(48 nm), so that its pin centres lie on M4 tracks and an M5 track crosses every stub. The two
line macros of a pair then stand 24 nm apart, and every macro stays within 48 nm of its edge,
closer than one row or site, so no row is left beside it.

The move changed the global placement enough to show how much the combine decision depends on
the draw. Three seeds on the same floorplan:

===== =========== ============== ============ ============
Seed  WNS (ps)    Combine (ps)   HPWL (mm)    Top 1% route
===== =========== ============== ============ ============
1     -21.3       -21.3          405          1.02
2     +16.9       +94.2          399          1.00
3     +15.7       +112.3         405          1.00
===== =========== ============== ============ ============

Seed 2 is kept. Its worst path is then the carry of the 32-bit QUADS counter in the register
file (16.9 ps), 25 cells of L and SL flavour with under 3 fF on each net.

Results
-------

=================================== ================= ================= =================
Figure                              4 rows, plan      4 rows, derived   2 rows, settings
=================================== ================= ================= =================
Die (um)                            203.7 x 135.8     237.3 x 158.2     222.3 x 148.2
Utilization at floorplan            72.1%             52.9%             53.0%
Utilization after placement         not placed        60.8%             60.8%
Global placement overflow           not placed        0.0996            0.0991
Routing estimate, top 1%            not placed        0.99              1.00
Routing estimate, top 5% (h, v)     not placed        0.77, 0.68        0.74, 0.66
Setup WNS (ps)                      not placed        -8.8              +16.9
Setup TNS (ps)                      not placed        -8.8              0.0
Combine decision WNS (ps)           not placed        +104.4            +94.2
Longest chain (flops)               not placed        1017              859
Floorplan and scan check            not placed        1 miss            pass
=================================== ================= ================= =================

The combine decision's worst path runs from the input FIFO head through the line address
compare to a victim order bit. On the first draw it was 22 cells deep, nearly all of R flavour,
with under 1 fF on each net, so its time is logic and not wire. SLVT is 2.9% of the cells, which
leaves room for a swap of flavour on this path in later repair.

Not checked here: global routing congestion, hold, the clock tree and the shift mode. The early
sign-off run on the placed DEF passed lock, placement (taps), exceptions and constrained, and
failed sdc because no port budget of the limits covers the functional delays on ``scan_in`` and
``scan_out``.
