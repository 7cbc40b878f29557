First drop estimate of the power grid
=====================================

The grid has M1 and M2 rails on every row, M5 and M6 straps at 2.16 and 4.32 um, M7 to M9
straps above them, and M5 straps over each macro that reach its M4 supply rails. Every macro
gets M4 to M5 vias on both nets (28 to 45 on a tag macro, 189 to 224 on a line macro), and
check_power_grid finds every shape of VDD and VSS connected.

The drop was estimated on the placed database with the TT libraries, an input activity of 0.2,
placement parasitics and no macro power beyond the Liberty views. Every M9 strap is a source,
so the figures are lower than with the bump map that sign-off uses, and they serve only to
compare grids. The pitches on M7 to M9 were the only change between the two runs::

  M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 21.6 um
  Percentage drop  : 3.82 %      (VDD)
  Percentage drop  : 2.56 %      (VSS)

  M7 0.544 um every 5.4 um, M8 and M9 1.6 um every 10.8 um
  Percentage drop  : 2.43 %      (VDD)
  Percentage drop  : 1.73 %      (VSS)

The worst points were the tag macros of the south row and the register file at the west edge.
Denser M8 and M9 straps alone gave 2.87%, and denser M7 straps alone 2.90%, so both were kept.
M7 now gives a fifth of its tracks to the supplies.

========================================= ============ ============
Figure (estimate, all M9 straps fed)      Before       After
========================================= ============ ============
Power (mW)                                156          165
VDD worst drop, cells (mV)                22.0         15.9
VDD worst drop, macros (mV)               26.8         17.0
VDD drop (% of 0.7 V)                     3.82         2.43
VSS drop (% of 0.7 V)                     2.56         1.73
========================================= ============ ============

The two runs read two placement runs of the same netlist, and their power estimates differ by 6%.
The analysis warns that some metal inside 16 macros is joined to no via (at most 3.6% of a pin's
area) and counts it as joined to the nearest metal of its pin. The drop with the workload's
activity, the macro powers of the limits and the bump map has not been run.
