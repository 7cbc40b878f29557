First finished databases
========================

These runs took the netlist with six eviction queue entries (72,383 cells,
29,415 registers) from synthesis to ``build/flow/5_final.gds`` through make,
one stage on the database of the one before. Timing is from the flow's own
timer unless a line says sign-off. The second run carries the fixes that the
sign-off checks of slack, electrical rules and clocks asked for after the
first.

Outline
-------

The deeper eviction queue added 1,237 um2 of cells, and the old outline came
to 56.8% at the floorplan::

  [INFO IFP-0103] Total instances area:             18338.782 um^2
  [INFO IFP-0104] Effective utilization:                0.568

The outline was derived again as the floorplan settings give it, to a
229.824 x 153.36 um die (53.1%). The core keeps its origin and the strap
pitches, so the supply straps keep their positions, and the die grows by 7.5
um to the east and 5.1 um to the north.

Sign-off on the first database
------------------------------

The first database met setup and hold in the flow's timer, but sign-off
failed three items::

  fail slew/func/SS: 4 pins over; worst hold5686/Y 0.3972 ns (at most 0.32)
  fail port_buffers: 56 ports meet logic with no buffer or pad between:
       apb_paddr[2], apb_paddr[3], apb_paddr[4], apb_paddr[5], apb_paddr[6] and 51 more
  fail hold/shift/SS: -0.2526 ns (at least 0), presetn to
       u_apb_core_reset_sync.stage1$_DFF_P_/D; 394 of 60704 endpoints miss

``hold5686`` is an HB1xp67 hold buffer, placed by hold repair at the clock
tree stage, that drives the ``we_in`` pins of all three macros of bank 4
(15 fF of pins). The flow ran no design rule repair after hold repair, and
the ECO opened only on timing.

The flow buffered no port, so the short nets of the APB address and data
pins reached logic directly.

The shift misses were all pclk to clk paths (the APB write data into the
layer registers, and ``presetn`` into its core synchronizer). In shift mode
both clocks come from the tester in phase and are timed as one domain, but
the pclk tree had 57 ps of insertion at SS against 283 ps for clk. The flow
timed the functional mode alone, where these paths are asynchronous and
carry no hold check.

Fixes
-----

- Ports are buffered after global placement (``buffer_ports``).
- Design rule repair follows hold repair at global routing, and the ECO
  opens on slew, load and fanout violations and mends them first.
- Buffers at the pclk pin bring the pclk registers to the mean clk arrival
  within 20 ps at SS (11 buffers, 57 to 276 ps).
- After the functional repairs at global routing, the constraints are
  switched to shift mode and hold is repaired there. The switch drops the
  functional constraints, so it is the last timing step of that stage.

At global routing the shift hold was -37.8 ps before that repair and +7.0 ps
after it, at SS and FF.

The second database passed every slack item of sign-off in both modes at SS,
TT and FF, and its slew items. It failed one electrical item::

  fail port_buffers: 32 ports meet logic with no buffer or pad between:
       scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 27 more

The stitch drives each ``scan_out`` pin from its AND gate with ``scan_en``,
after ``buffer_ports`` has run. A buffer at the pin now follows each gate,
and the third database carries it.

Results
-------

Sign-off timing is with its own extraction, one mode and corner a session.

========================================= ============== ============== ==============
Figure                                    First          Sign-off fixes scan_out buffers
========================================= ============== ============== ==============
Standard cells (no fill or tap)           89,896         89,301         91,254
Hold buffers (HB cells)                   12,965         12,157         14,108
Cell area (um2, no macros, fill or tap)   15,626         15,598         15,676
Utilization after routing                 64%            64%            64%
Global route overflow                     0              0              0
Detailed routing markers                  0              0              0
Setup WNS SS (ps)                         +52.7          +19.7          +49.1
Setup WNS FF (ps)                         +280.6         +253.4         +262.0
Hold WNS SS (ps)                          +20.5          +17.1          +16.6
Hold WNS FF (ps)                          +8.1           +1.6           +6.9
TNS (ps)                                  0              0              0
Clock insertion SS, TT, FF (ps)           304, 240, 207  297, 235, 202  295, 230, 196
Clock skew SS, TT, FF (ps)                42, 36, 33     31, 26, 24     31, 24, 22
Port registers from the mean, worst (ps)  7.0            9.7            6.9
pclk mean arrival SS (ps)                 57             276            277
SLVT share                                4.33%          3.56%          4.52%
Sign-off setup, func SS (ps)              passed         +30.5          not run
Sign-off hold, func SS, TT, FF (ps)       passed         +23.6, +14.6,  not run
                                                         +5.2
Sign-off hold, shift SS, TT, FF (ps)      -252.6,        +23.6, +14.6,  not run
                                          -203.8, -179.7 +0.4
Sign-off slew violations                  4              0              not run
Sign-off ports without a buffer           56             32             not run
========================================= ============== ============== ==============

The approved cell check, the four-state reset check and the scan shift
through all 32 chains (1,075 shifts) passed on all three final netlists,
and so did the floorplan check on all three placements.

Open
----

Shift mode is repaired at global routing only. The ECO times the functional
mode alone, so the third database has no shift figure of its own, and the
second one held shift hold at FF by 0.4 ps. Switching from shift to the
functional constraints in one session timed the functional mode wrongly
(+5.7 ps of hold where the functional mode alone gives +2.6 ps), so the ECO
was left as it was. The third database has not been through sign-off.

Hold repair adds about 2,300 buffers in each pass (13,000 to 14,000 in all),
and the ECO's pass reroutes about 11,000 nets, although only a few endpoints
miss the 5 ps margin. The clock check of sign-off did not finish on either of
the first two databases within the time of these runs.
